# Scupper-FCB

Scupper-FCB is the bridge engine between eight 32GFC Fibre Channel ports and the
PCIe side of a storage bridge chip. Each port receives FC-NVMe frames from its MAC,
checks their CRC, header, exchange context and buffer-to-buffer credit, and stages
their payload in an SRAM bank, from which a 256-bit AXI4-Stream channel carries it
to the NVMe side. In the other direction two inbound streams carry read data,
transfer-ready requests and responses, and each port builds and sends the FC frames.
The block is built in ASAP7 at 800 MHz as a top level, `scupper_fcb`, with eight
copies of one hardened port partition, `fcb_port`, and 17 SRAM macros.

![routed top level](runs/scupper_fcb_layout_small.png)

The port partition `fcb_port` is signed off. Its layout with its own clock tree (commit
`e2ec237`, built from an empty build folder and again at `e8f462a` with the same picture
byte for byte) ends `SIGNOFF PASS` (28 checks passed). Its latest build, by `make signoff
RELEASE=1 NUM_THREADS=12` from an empty build folder at commit `68fae28` (the release
build, on another machine of the same kind), changed from that layout only in the ECO's
repairs and routes after the detailed route, and repeated the build before it (commits
`bc97055` to `9c03bd2`, where the own clock, cell and scan shift checks passed) picture
and paths byte for byte; the command's run on it with the release bars ends `SIGNOFF
PASS fcb_port: 28 passed`, the lock compared. Its figures are the `fcb_port` column
below.

The top level is not signed off. Its sixth rebuild (the flow of commit `21baac8`, from the
tree stage on the placed database of the fifth, on the signed-off partition) routed
without a violation. Its ECO on the routed database now runs as sessions of one mode
(functional, then shift-mode hold at SS and at FF each alone, then slew once more) with
one detailed route at the end, followed by threshold swaps that change no route (the
third ECO round, flow of commit `b62558a`). The command's full run on that layout passes
setup (+3.4 ps) in both modes at every corner, electrical (slew), routing, DRC, LVS, IR
drop, power and every function check, and fails hold at TT and FF (-29.1 ps at FF on 58
endpoints) and, open, one clock pin at 61.5 ps against 60 and two port registers over the
port skew limit. The hold miss and a skew of 142.7 ps against 100 come from the round's new
leaf buffers, which loaded the clock nets above them; the flow since hangs them on the
leaf's own net, run in the release build below. The second ECO round's layout had met hold and skew
and missed slew and clock slew (a partial run). core_clk insertion is 809.4 ps against 600;
all 17 SRAM clock offsets are within 20 ps. Builds from an empty folder with the current
flow (seventh rebuild, and the release build of commit `68fae28`, the eighth, with the same figures) took the top through global
routing: no overflow, setup -16.7 ps on 4 endpoints (the partitions' `cfg_rvalid` into
the response registers), hold +5.3 ps, skew 82.8 ps and hold buffers 5.93% on placement
parasitics, insertion 761.3 ps at the top's own registers. The release build went on
through the detailed route (one violation left, for the ECO) and the ECO's sessions on the
routed database (hold buffers 6.53%), the ECO's detailed route (restarted once on a pin
without access, 133 minutes, one violation left at `u_port5`'s edge, as after the detailed
route) and the threshold swaps: setup +7.5 ps and hold -9.6 ps at FF in functional mode on
the extracted wires. Its final stage was running and the top's sign-off run was not
reached when these figures were written, so release 1.0 has not been made
(`runs/scupper_fcb_route.rst`, eighth rebuild).

## Targets and measured results

The `fcb_port` column is the partition's latest layout (`make signoff RELEASE=1
NUM_THREADS=12` from an empty build folder at commit `68fae28`, the eighth pass, whose
picture and paths are the seventh pass's byte for byte; the command's run `-j 3
--release`; the own checks of the seventh pass at commits `bc97055` to `9c03bd2`;
`runs/fcb_port_route.rst`). The
top's layout of record below was built on the partition of commit `e2ec237`, whose
figures were setup +101.9 ps, hold +3.9 ps, core_clk 195.9 ps (skew 33.5 ps), FC clocks
134.4 / 104.8 ps (skew 6.1 / 8.9 ps) and power 9.50 mW, the rest as in the column. The `scupper_fcb` column is the top's sixth
rebuild on that partition: the fifth rebuild's placed database (`make place_dp
LEVEL=scupper_fcb NUM_THREADS=8` with the flow of commit `6a294c7`), then its stages from
the tree to detailed routing by `make do-STAGE LEVEL=scupper_fcb` with the flow of commit
`21baac8` (8 threads to global routing, 14 for detailed routing), then its third ECO round,
threshold swaps and the stages after them with the flow of commit `b62558a` (8 threads for
the sessions, 10 for the detailed route, 14 for `final`), the command's full run
(`signoff run signoff/scupper_fcb.toml -j 11`, `runs/scupper_fcb_signoff.txt`) and the
project's own checks (`runs/scupper_fcb_route.rst`, the sixth rebuild's third ECO round).

The RTL was frozen at commit `b8fbb03`; one later change, commit `3a7015b` (a third
reset synchronizer stage, asked for by the crossings check), is the RTL of every figure
below. The mutant figures of both levels come from `signoff run --only bench,mutants`
with the bench of commit `f185589`, which adds a transmit reset during a dropped
descriptor (`runs/mutants.rst`); the top's full run repeated them. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for
hold, with 5% OCV derates, the specification's uncertainties and extracted parasitics
unless a row says otherwise. `runs/runs.rst` lists every run.

| target | specification | fcb_port | scupper_fcb | source |
|---|---|---|---|---|
| setup, every mode and corner | slack >= 0 | +101.7 ps (func SS) | +3.4 ps (func SS); flat in the row below | `signoff run` slack |
| hold, every mode and corner | slack >= 0 | +4.6 ps | -29.1 ps at FF (58 endpoints) and -14.9 ps at TT (7), both modes; +4.4 ps at SS (+1.2 ps at FF after the second round) | `signoff run` slack |
| routing | no violation, no open or short | 0 router violations | 0 router violations; the routing check passes | router, `signoff run` routing |
| DRC / LVS | kit deck clean beyond stock classes | clean / clean | clean / clean | `signoff run` drc, lvs |
| slew, capacitance, fanout | Liberty's and the SDC's limits (320 ps slew) | pass | pass (18 pins over at SS after the second round) | `signoff run` electrical |
| static IR drop | 1% partition, 2% top | 0.23% | passes | `signoff run` ir |
| cells (estimate) | 22,000 / 15,000 | 29,146 at synthesis, 34,406 routed | 30,298 own at synthesis, 61,517 at the end | synthesis, `make cell_checks` |
| utilization | 58% / 53% | 57.6% at synthesis, 64.3% routed | 53.0% at synthesis, 55.0% routed | `make check_floorplan`, `make cell_checks` |
| channels between partitions | <= 12 um | - | 11.7 um | `make check_floorplan` |
| scan chains | <= 250 flops, one domain each | 21 chains of 93 to 240, all shift through (4,823 flops) | 48 chains of 234 to 235; all 216 chains of both levels shift through (49,818 scan flops) | `make scan_shift`, `make check_floorplan` |
| core_clk insertion | <= 600 ps from the corner | 196.3 ps from its pin (mean 184.3 ps) | 809.4 ps (flop mean 698.0 ps; 753.1 ps after the second round) | `make clock_checks` |
| FC clock insertion | <= 350 ps | 135.2 / 104.3 ps from the pins | 136.0 / 106.3 ps from the ports | `make clock_checks` |
| core_clk skew off the schedule | <= 100 ps | 33.6 ps | 142.7 ps (88.8 ps after the second round) | `make clock_checks` |
| FC clock skew | <= 80 ps | 7.0 / 8.2 ps | 6.1 / 8.9 ps | `make clock_checks` |
| useful-skew schedule | offsets <= 150 ps, routed within 20 ps of plan | no offset pin | all 17 SRAM pins within 20 ps of the planned -100 ps, farthest -116.7 ps (`runs/scupper_fcb_skew_schedule.txt`) | `make clock_checks` |
| hold buffers | < 8% / < 10% of cell area | 4.26% (2,756) | 8.86% (10,933) | `make cell_checks` |
| SLVT share | <= 28% of cells | 0.79% | 0.92% | `make cell_checks` |
| sustained line rate, all ports both directions | 100% | 100.00% | 100.00% | bench `+test=workload` |
| core cycles per accepted frame | <= 8 | 7.49 | 7.49 | bench `+test=overdrive` |
| coverage, lines / branches | >= 90% | 97.34% / 96.49% | 97.84% / 96.46% | `signoff run` coverage |
| mutants caught, all / control | >= 85% of 30 / >= 70% of 20 | 27 / 19 | 29 / 18 | `signoff run` mutants |
| power, workload at TT | - | 9.49 mW | 217.1 mW | `signoff run` power |
| flat timing, both modes, SS and FF | slack >= 0 | - | setup +0.1 ps (func SS); hold +4.4 ps (func SS), -29.1 ps (func FF, 62 endpoints), -7.8 ps (shift SS, 2), -25.6 ps (shift FF, 76) | `make flat_timing` |

Areas from synthesis and the floorplan: each partition's outline is 64.368 x 120.960
um (7,786 um2), eight of them 62,287 um2; the 17 macros take 31,349 um2 (eight 33.25 x
84.0 um staging banks, eight 16.72 x 42.0 um context SRAMs and the 20.33 x 166.6 um tag
table); the top's own cells take 4,929 um2 at synthesis and 5,748 um2 once their flops
are scan flops. At 53% these need 187,520 um2 of core, which the floorplan gives as a die
of 607.4 x 312.1 um (core 605.2 x 310.0 um).

## What is closed and what is open

Closed:
- The specification, interface, review tables (R1 to R11, S1 to S6, T1 to T16) and
  the two Murphi models (`make model`).
- The RTL of both levels, frozen at `b8fbb03`, with one change since for a report
  (`3a7015b`). Every RTL change needs a reason from a report, a review or a failing
  test, named in its commit message.
- The self-checking testbench: twelve runs at both levels, every check on by default,
  coverage and mutants over their bars, all in CI.
- The four-state reset simulation (`scripts/reset_xprop.sh`).
- The partition from synthesis to GDS, abstract and timing views (each corner in a
  session of its own), from an empty build folder: its own core_clk tree (the mux beside
  the clock pin, a spine, an SLVT tree; 195.9 ps to its last flop), timing repair in both
  modes at both corners, a clean detailed route, a shift-mode hold ECO on the routed
  database, fill, and `SIGNOFF PASS` from the command's full run; its own clock, cell
  and scan shift checks pass on the layout of `51dd891`; the new layout (`e2ec237`)
  ends `SIGNOFF PASS` and passes the own clock, cell and scan shift checks (the scan
  shift simulation on its rebuild from an empty build folder at `e8f462a`).
- The top from synthesis to GDS on the signed-off partition's abstract and views (sixth
  rebuild and its third ECO round): its trunk from the southwest corner to a tap in each
  column group, a local tree below each tap, a copy of each clock gate in every tap group
  with 16 or more of its registers, the SRAM clocks on runs of their own from the trunk, the
  partitions' core_clk and scan_clk trunks balanced at the partition's measured latency in
  each mode, repair in both modes, a global route without overflow, a detailed route
  without a violation, and an ECO on the routed database in sessions of one mode that share
  one extraction: the clocks balanced again on the extracted parasitics, slow leaves split
  and long SRAM feeds repeated, slew, setup and hold repaired at SS and FF, shift-mode hold
  at SS and at FF each alone, slew once more, one detailed route without a violation, and
  threshold swaps that change no route. The command's full run on it passes setup in both
  modes at every corner, electrical, routing, DRC, LVS, IR drop, power, placement, grid,
  macros, sdc, constraints, exceptions, crossings, the bench, gate-level simulation,
  coverage, mutants, equivalence and the level check; all 17 SRAM clock pins are within
  20 ps of their offset, hold buffers are 8.86% of the cell area, and the scan shift
  simulation passes through all 216 chains of both final netlists.
- The top's own tree steps (`flow/common/top.tcl`), which only the top's stages read: a
  tie cell beside each constant load, the taps, gate copies and trunks, the SRAM feeds
  at their planned offset, and the trunk rule at twice the spacing (a rule at twice the
  width is not a legal width on M5 to M7 in the kit and did not route).
- The project's own checks, each seen to fail on a bad input: the scan shift
  simulation, clock insertion, skew and schedule, hold-buffer and SLVT shares, flat
  timing and the floorplan and scan check.

Open (each miss that a run reported stands in `signoff/pending` with its figure, and a row
on the command's checks names only the items that failed in its last full run):
- Hold on the top fails at FF by 29.1 ps on 58 endpoints and at TT by 14.9 ps on 7, in
  both modes, and the core_clk skew is 142.7 ps against 100: the third ECO round's 197 new
  leaf buffers for slow registers hung on the clock nets above the leaves, which slowed
  those leaves (76.9 ps through one at FF) where the round's estimate had read +5.0 ps of
  hold. The flow now hangs them on the leaf's own net (`a3d8f66`), not yet run at the top.
  The second round's layout had met hold (+1.2 ps at FF) and skew (88.8 ps).
- One clock pin over the 60 ps clock slew limit at TT (61.5 ps, 12 after the second round)
  and one port register over the 62.5 ps port skew limit at SS (63.0 ps) and at FF (65.9
  ps).
- The top's core_clk insertion is 809.4 ps against 600 ps (753.1 ps after the second
  round, 956.3 ps on the third rebuild), missed by three tree plans: the trunk and its
  balancing delay buffers take 484 to 630 ps to the taps on placement parasitics, a tap's
  tree 91 to 236 ps, and a partition's own tree 186.2 ps behind its pin
  (`runs/scupper_fcb_cts.rst`).
- Flat timing of the routed top with its partitions (`runs/flat_timing.rst`) fails hold at
  FF in both modes and at SS in shift mode, on the same slowed leaves, and the context
  SRAMs' write data from the partitions' `ctx_wdata` pins still miss at FF in shift mode
  (-8.8 ps), where the shift session at FF alone read +5.0 ps; not yet traced.
- The ECO's detailed route now keeps the wires of unchanged nets (`a3d8f66`): the
  extraction, which rewrote every wire of its session's database and dropped the router's
  patches, runs in a session of its own, and a route stopped by DRT-1231 starts again with
  that pin's net unrouted, then falls back to a full reroute. On the partition it took 16.8
  instead of 44.4 minutes at 3 threads, and 7 to 15 minutes at 12 threads in the builds from
  an empty folder, each ending without a violation. At the top (eighth rebuild) the 2,390
  changed nets lie all over the die, each of its passes took as long as a full route's (29
  minutes), and a pin without access beside a new cell stopped it in its third pass and
  started it again: 133 minutes in all.
- Flow changes run at the top only through the ECO's sessions (the eighth rebuild): the SRAM
  feeds within 150 um at 1 ps a micron of wire (`e3a579a`, with the fallback of
  `9c03bd2`), the trim's second-pass step (`bfd0b98`) and the leaf groups on the leaf's own
  net (`a3d8f66`; 359 registers to 174 leaf buffers): hold -9.6 ps at FF on the routed
  wires after the swaps (`eco_vt`), no run of the command or the own checks yet.
- One routing violation at the top in the release build, after the detailed route and after
  both of the ECO's routes: an M2 spacing between the top's `cfg_rdata[167]` and
  `u_port5`'s abstract at (385.33, 223.94) um, not yet traced to its cause.
- The sign-off command times each partition by its functional views in both modes (one
  Liberty view a corner), so the partitions' pins in shift mode are judged only by the
  project's flat timing.
- The partition's scan_clk reaches its registers 149 ps later than core_clk, through an
  input buffer and the test_mode gate that its tree steps leave where placement put them;
  moving them beside the mux is the partition's next change.
- `make signoff` has not yet run end to end. The release build (`make signoff RELEASE=1
  NUM_THREADS=12` from an empty build folder at commit `68fae28`, 15 cores) took the
  partition to GDS in 37 minutes (its sign-off run, scan shift simulation and hand-off
  beside the top's build, 31 minutes more), the top to global routing in another 81, its
  detailed route 73, the ECO's sessions 10, the ECO's detailed route 133 with one restart
  and the threshold swaps 4. With the final stages and the top's sign-off run (99 minutes
  on the machine of the records) one build from an empty folder comes to about seven and a
  half hours.
  `RELEASE=1` runs the command with its release bars. The partition's sign-off, scan
  shift simulation and hand-off views run beside the top's build, and the own checks and
  the top's hand-off beside the top's sign-off run. Release 1.0 has not been made.
- Mutants that survive (`runs/mutants.rst`): four in the partition's draw and three in
  the top's, each with a reason, from reading the RTL, why no test can catch it from the
  ports. The tool proved none of them equivalent.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command on
both levels for the lock, the design description, the testbench, coverage and the
mutants, the flow of `fcb_port` through detailed placement, the early constraint
checks of both levels, the floorplan and scan check of the placed partition, and the
four-state reset simulation, in three lanes side by side. It takes about 11 minutes on 15 cores (13 to 15 under other load) and
closes with a line `ci: N passed, N failed`.

`make signoff` runs the floorplan and scan check on the final database of each level and
closes with a line `signoff: N passed, N open, N failed`. A sign-off run counts as passed
only on `SIGNOFF PASS`. Its line shows `OPEN`, `PARTIAL`, `FAIL` or `ERROR` otherwise, and
a log without a verdict line fails.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make fcb_port` | partition: synthesis to GDS, abstract and timing views, picture |
| `make scupper_fcb` | top level, from the partition's views, to GDS |
| `make signoff` | both levels, `signoff run` at each, every own check and the hand-off views (hours); `RELEASE=1` runs the command with its release bars |
| `make scan_shift LEVEL=...` | scan shift simulation through every chain of the final netlist |
| `make clock_checks LEVEL=...` | insertion, skew and the useful-skew schedule |
| `make cell_checks LEVEL=...` | hold-buffer and SLVT shares, final utilization |
| `make flat_timing` | both levels timed flat in both modes at SS and FF |
| `make check_floorplan LEVEL=...` | floorplan and scan targets, utilization and aspect against the specification's figures, on the placed database or `DB=` |
| `make handoff` | GDS, abstract, netlists, timing views, SPEF, constraints, skew schedule and manifest for chip integration, in `build/handoff/LEVEL` |
| `make skew_schedule LEVEL=...` | the useful-skew schedule at SS and FF from the routed netlists |
| `make model` | the two Murphi models (outside CI) |

Each stage (`synth`, `scan`, `floorplan`, `tap`, `pdn`, `place`, `place_dp`, `cts`,
`cts_repair`, `shift_hold`, `grt`, `grt_shift`, `route`, `eco`, `eco_shift`, `eco_route`, `eco_vt`, `final`, `gds`) saves its database
under `build/LEVEL/`, and `make do-STAGE LEVEL=...` runs one again from its
predecessor. A stage is redone when the content of its sources changes. `NUM_THREADS`
(default 4) pins the thread count of the OpenROAD stages, whose results repeat at a fixed
count. The partition's repair stage mirrors cells with a pass of the flow's own
(`flow/common/mirror.tcl`, seven identical runs); detailed placement's `place_dp` stage
still uses the tool's `optimize_mirroring`. The top's own tree and routing steps
are in `flow/common/top.tcl`, which only the top's stages read, so that a change there
does not make the partition's stages stale.

Tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`,
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME/platforms/asap7` (read in place), and Debian's `rumur` for the models.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `fcb_pkg.sv`, wrappers in `lib/`, the partition in `port/`, the top in `top/` |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | the four-state reset bench, the scan shift bench and their SRAM models |
| `model/` | Murphi models of the exchange protocol and the context loop |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with a settings file per level |
| `scripts/` | own checks, CI and `make signoff` |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, review table, models, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts (`*_slack.txt`: the worst path of each check, mode and corner, by `scripts/slack_excerpt.py`) |
