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

The port partition `fcb_port` was signed off on its layout of commit `51dd891`: built
from an empty build folder, its full run of the sign-off command ends `SIGNOFF PASS` (27
checks passed, the rest not applicable), and the project's own clock, cell and scan shift
checks pass. Its new layout, with the partition's own clock tree (commit `e2ec237`, built
from an empty build folder), brings core_clk from 294.6 to 195.9 ps and is signed off:
the command's full run at commit `81f55c1`, with the new layout's figures recorded, ends
`SIGNOFF PASS` (28 checks passed, the rest not applicable). Rebuilt from an empty build
folder at commit `e8f462a` on another machine, it gave the same picture byte for byte, the
same figures and `SIGNOFF PASS` again, and its scan shift simulation passes.
The top level is not signed off. It was rebuilt from its tree stage on the signed-off
partition with the flow of commit `ad6c950` and routed with one short left at a
partition's edge. Every check of the command has run on it. Its final netlist passes
simulation, equivalence with the RTL, power, IR drop, DRC on the windows drawn and scan
shift, but its clock tree misses insertion and skew by far (956.3 ps and 250.1 ps against
600 and 100), which leaves setup at -123.0 ps and takes hold buffers to 12.72% of the
area; shift-mode hold misses by 34.4 ps at the stream inputs, and the short fails
routing and LVS.

## Targets and measured results

The `fcb_port` column is the partition's new layout (commit `e2ec237`, `make fcb_port
NUM_THREADS=12` from an empty build folder, the command's full run `-j 3` and the own
checks; `runs/fcb_port_route.rst`, sixth pass), repeated from an empty build folder at
commit `e8f462a` with the same figures. The `scupper_fcb` column is still the top's
third rebuild on the partition's earlier layout, the last top with the command's full run;
the fourth and fifth rebuilds (the new partition, taps with local trees, then a copy of
each clock gate in every tap group) reached detailed routing but did not finish it, and
their figures to global routing are in `runs/scupper_fcb_route.rst` and under Open below.

The RTL was frozen at commit `b8fbb03`; one later change, commit `3a7015b` (a third
reset synchronizer stage, asked for by the crossings check), is the RTL of every figure
below. The `scupper_fcb` figures
come from the top's third rebuild: its stages from the tree on with `NUM_THREADS=12` at
commit `ad6c950`, on the placed database of `make scupper_fcb` at `51dd891` and on that
partition, then a run of the command on every check but DRC and a run on DRC alone at
commit `cdbd152` (whose bench adds longer BB_SC periods and a strict line rate), and the
project's own checks (`runs/scupper_fcb_route.rst`, third rebuild). The mutant figures
of both levels come from `signoff run --only bench,mutants` with the bench of commit
`f185589`, which adds a transmit reset during a dropped descriptor (`runs/mutants.rst`).
Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for
hold, with 5% OCV derates, the specification's uncertainties and extracted parasitics
unless a row says otherwise. `runs/runs.rst` lists every run.

| target | specification | fcb_port | scupper_fcb | source |
|---|---|---|---|---|
| setup, every mode and corner | slack >= 0 | +101.9 ps (func SS) | -123.0 ps (func SS, 42 endpoints); -125.5 ps flat | `signoff run` slack |
| hold, every mode and corner | slack >= 0 | +3.9 ps | -34.4 ps (shift SS, 60 endpoints), -20.0 ps (shift TT and FF), -2.4 ps (func FF, 8); flat -2.4 ps func FF, -18.9 ps shift FF | `signoff run` slack |
| routing | no violation, no open or short | 0 router violations | 1 router violation: an M6 short to VDD at the west edge of `u_port0` | `signoff run` routing |
| DRC / LVS | kit deck clean beyond stock classes | clean / clean | clean on the 391 of 1,952 windows that the command drew / the same short | `signoff run` drc, lvs |
| slew, capacitance, fanout | Liberty's and the SDC's limits (320 ps slew) | pass | 46 pins over 320 ps at SS, 6 at TT and FF, worst 416.1 ps | `signoff run` electrical |
| static IR drop | 1% partition, 2% top | 0.23% | 0.85% (VDD), 0.88% (VSS) | `signoff run` ir |
| cells (estimate) | 22,000 / 15,000 | 29,146 at synthesis, 34,406 routed | 30,323 own at synthesis, 65,285 routed | synthesis, `signoff run` placement |
| utilization | 58% / 53% | 57.6% at synthesis, 64.3% routed | 53.0% at synthesis, 55.1% routed | floorplan, `make cell_checks` |
| channels between partitions | <= 12 um | - | 11.7 um | `make check_floorplan` |
| scan chains | <= 250 flops, one domain each | 21 chains of 93 to 240, all shift through (4,823 flops) | 48 chains of 234 to 235; all 216 chains of both levels shift through | `make scan_shift`, `make check_floorplan` |
| core_clk insertion | <= 600 ps from the corner | 195.9 ps from its pin (mean 184.4 ps) | 956.3 ps (flop mean 845.9 ps) | `make clock_checks` |
| FC clock insertion | <= 350 ps | 134.4 / 104.8 ps from the pins | 137.4 / 108.7 ps from the ports | `make clock_checks` |
| core_clk skew off the schedule | <= 100 ps | 33.5 ps | 250.1 ps | `make clock_checks` |
| FC clock skew | <= 80 ps | 6.1 / 8.9 ps | 6.7 / 8.0 ps | `make clock_checks` |
| useful-skew schedule | offsets <= 150 ps, routed within 20 ps of plan | no offset pin | 5 of 17 SRAM pins outside 20 ps of the planned -100 ps, farthest -128.6 ps (`runs/scupper_fcb_skew_schedule.txt`) | `make clock_checks` |
| hold buffers | < 8% / < 10% of cell area | 4.26% (2,756) | 12.72% (15,780) | `make cell_checks` |
| SLVT share | <= 28% of cells | 0.79% | 0.63% | `make cell_checks` |
| sustained line rate, all ports both directions | 100% | 100.00% | 100.00% | bench `+test=workload` |
| core cycles per accepted frame | <= 8 | 7.49 | 7.49 | bench `+test=overdrive` |
| coverage, lines / branches | >= 90% | 97.34% / 96.49% | 97.84% / 96.46% | `signoff run` coverage |
| mutants caught, all / control | >= 85% of 30 / >= 70% of 20 | 27 / 19 | 29 / 18 | `signoff run` mutants |
| power, workload at TT | - | 9.50 mW | 212.2 mW | `signoff run` power |
| flat timing, both modes, SS and FF | slack >= 0 | - | setup -125.5 ps (SS), hold -2.4 ps (func FF), +6.9 ps (shift SS), -18.9 ps (shift FF) | `make flat_timing` |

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
- The top from synthesis to GDS on the signed-off partition's abstract and views: its
  clock trunk and tree, chains ordered by clock arrival, a scan_clk trunk, repair in both
  modes, a global route without overflow and a detailed route with one violation left.
  Every check of the command has run on it. Its final netlist passes the bench (the
  command's gatesim, all 24 runs), equivalence with the synthesized netlist and the RTL,
  power, IR drop, DRC on the windows drawn, crossings, structure, sdc, constrained,
  exceptions, macros and the level check, and the scan shift simulation passes through
  all 216 chains of both final netlists.
- The top's own tree steps (`flow/common/top.tcl`), which only the top's stages read: a
  tie cell beside each constant load, the staging banks' SRAM clocks through their own
  gates, the SRAM feeds at their planned offset, and the leaves padded to the partitions'
  arrival.
- The project's own checks, each seen to fail on a bad input: the scan shift
  simulation, clock insertion, skew and schedule, hold-buffer and SLVT shares, flat
  timing and the floorplan and scan check.

Open (each miss that a run reported stands in `signoff/pending` with its figure):
- The top's clock tree of the third rebuild misses its targets after routing: 956.3 ps of insertion against
  600 ps, 250.1 ps of skew against 100 ps, 5 of 17 SRAM pins outside 20 ps of their
  offset (all within 9.4 ps at the tree stage), 83 clock pins over the 60 ps clock slew
  limit at TT and port registers up to 104.7 ps off the mean (the command's clocks
  check). Its registers spread from 649 to 982 ps, and the top's clock gates sit near
  the root of its tree, so enable paths lose part of the cycle. The spread drives the
  hold buffers (12.72% against 10%).
- Setup misses by 123.0 ps on 42 endpoints: the partitions' `cfg_rvalid` and `tag_req`
  cross the die into the top's response registers, through buffers that routing left
  at up to 251 ps of slew. Global routing read -40.6 ps on the same paths.
- Shift-mode hold misses by 34.4 ps at SS and 20.0 ps at FF on the stream inputs: the
  top repairs shift-mode hold before global routing only, and the routed clocks came
  later. Functional hold misses by 2.4 ps at FF on 8 endpoints; flat timing also reads
  -18.9 ps in shift mode at FF into `u_port7`.
- 46 pins over the 320 ps slew limit at SS (worst 416.1 ps) and 6 at TT and FF.
- The top's detailed route ends with one short on M6 at the west edge of `u_port0`,
  which the routing and LVS checks fail on: a top-level VDD strap on M6 lies at the
  height of the partition's pin `scan_in[5]` up to its edge. The M7 strip that kept the
  router from the partition's edge also closed the pin's access from above.
- The sign-off command times each partition by its functional views in both modes (one
  Liberty view a corner), so the partitions' pins in shift mode are judged only by the
  project's flat timing.
- The command's last run on the top ended `SIGNOFF FAIL`: 21 passed; failed equiv and
  rtl only on pending rows that have since been removed, and routing and lvs on the
  short; open slack, clocks and electrical. Its run of DRC alone passed. A run of
  equiv, rtl, lvs, routing, slack, electrical and clocks with the updated pending rows
  then passed equiv and rtl and left the other five open, each miss under its row.
- The top has not yet been built through sign-off on the partition's new layout. The
  repair stage's mirroring now repeats byte for byte at a fixed thread count (a
  pass of the flow's own that takes nets of equal length by id, `runs/fcb_port_repeat.rst`).
- The top's fourth rebuild (a supply halo of 2 um round the partitions, taps with local
  trees from the southwest corner, the new partition) reached detailed routing from an
  empty build folder at commit `68e0bf1`. At global routing, on placement parasitics:
  no overflow, setup -30.2 ps on 2 endpoints, hold -6.4 ps, core_clk insertion 848.3 ps
  (mean 774.3 ps) with 123.5 ps of skew, 14 of 17 SRAM pins within 20 ps of their offset,
  and hold buffers at 14.15%. The latest sinks are the staging bank controllers' gated
  registers, so the partition's shorter tree did not lower the insertion; the tap's tree
  through a clock gate is the term to fix (`runs/scupper_fcb_route.rst`, fourth rebuild).
- The top's fifth rebuild, on the partition rebuilt from an empty build folder, with a
  copy of each clock gate in every tap group, each SRAM fed by a run of its own from the
  trunk, and each mode balanced at the partition's measured latency behind its clock pin
  (186.2 ps from core_clk, 335.3 ps from scan_clk; the shift mode had used the functional
  figure): at global routing (commit `6a294c7`'s flow; placement parasitics) no overflow,
  setup -5.4 ps on one endpoint, hold +4.7 ps, core_clk 674.8 to 776.7 ps (skew 101.9 ps),
  7 of 17 SRAM pins 22 to 33 ps early against the registers' mean, and hold buffers 7.41%
  of the cell area, under the 10% target (shift-mode hold buffers 28, from 8,595). Its
  detailed route was stopped after 15 passes with 333 violations, all `Rect Only` on M5
  on the trunk nets: the trunk's rule of twice the width is not a legal width in the
  kit's width tables, and the fourth rebuild's route had the same rule. The rule is now
  twice the spacing at the layers' own width, not yet routed; nothing after global
  routing is recorded for this rebuild (`runs/scupper_fcb_route.rst`, fifth rebuild; the
  tree in `runs/scupper_fcb_cts.rst`, sixth tree).
- The core_clk insertion limit of 600 ps is missed by every tree built: the die-wide
  family (956.3 ps routed), the taps with local trees (848.3 ps at global routing) and the
  taps with gate copies (776.7 ps at global routing). The terms are the lane east of the
  corner, about 63 ps per 100 um in the kit's estimate with a repeater at each column,
  and each tap's tree of 175 to 220 ps; the routed figure of the third has not been
  measured.
- The partition's scan_clk reaches its registers 149 ps later than core_clk, through an
  input buffer and the test_mode gate that its tree steps leave where placement put them;
  moving them beside the mux is the partition's next change.
- `make signoff` has not yet run end to end from an empty build folder as one command.
  It now runs the partition's sign-off and scan shift simulation beside the top's build.
- Mutants that survive (`runs/mutants.rst`): four in the partition's draw and three in
  the top's, each with a reason, from reading the RTL, why no test can catch it from the
  ports. The tool proved none of them equivalent.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command on
both levels for the lock, the design description, the testbench, coverage and the
mutants, the flow of `fcb_port` through detailed placement, the early constraint
checks of both levels, the floorplan and scan check, and the four-state reset
simulation, in three lanes side by side. It takes about 11 minutes on 15 cores (13 to 15 under other load) and
closes with a line `ci: N passed, N failed`.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make fcb_port` | partition: synthesis to GDS, abstract and timing views, picture |
| `make scupper_fcb` | top level, from the partition's views, to GDS |
| `make signoff` | both levels, `signoff run` at each, and every own check (hours) |
| `make scan_shift LEVEL=...` | scan shift simulation through every chain of the final netlist |
| `make clock_checks LEVEL=...` | insertion, skew and the useful-skew schedule |
| `make cell_checks LEVEL=...` | hold-buffer and SLVT shares, final utilization |
| `make flat_timing` | both levels timed flat in both modes at SS and FF |
| `make check_floorplan LEVEL=...` | floorplan and scan targets on the placed database |
| `make handoff` | GDS, abstract, netlists, timing views, SPEF, constraints, skew schedule and manifest for chip integration, in `build/handoff/LEVEL` |
| `make skew_schedule LEVEL=...` | the useful-skew schedule at SS and FF from the routed netlists |
| `make model` | the two Murphi models (outside CI) |

Each stage (`synth`, `scan`, `floorplan`, `tap`, `pdn`, `place`, `place_dp`, `cts`,
`cts_repair`, `shift_hold`, `grt`, `grt_shift`, `route`, `eco`, `eco_shift`, `final`, `gds`) saves its database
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
