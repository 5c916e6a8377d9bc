# Scupper-FCB

Scupper-FCB is the bridge engine between eight 32GFC Fibre Channel ports and the
PCIe side of a storage bridge chip. Each port receives FC-NVMe frames from its MAC,
checks their CRC, header, exchange context and buffer-to-buffer credit, and stages
their payload in an SRAM bank, from which a 256-bit AXI4-Stream channel carries it
to the NVMe side. In the other direction two inbound streams carry read data,
transfer-ready requests and responses, and each port builds and sends the FC frames.
The block is built in ASAP7 at 800 MHz as a top level, `scupper_fcb`, with eight
copies of one hardened port partition, `fcb_port`, and 17 SRAM macros.

![routed top level, eleventh rebuild with its late ECO round, on the repaired partition](runs/scupper_fcb_layout_small.png)

The RTL last changed at commit `5aa830b`. The receive path repair (`runs/receive_repair.rst`)
gave `rx_parse` eight frame records, one per receive slot, made an ABORT or ERROR
descriptor keep its frame's slot until the top takes it, let a frame whose EOF was taken
keep its CRC verdict through a receive reset, and counted each unknown ordered set of a
MAC word in OTHER. Its 524 flops took each partition to 23 scan chains and the top to 232
scan ports.

The port partition `fcb_port` is laid out on that RTL and signed off. The build `make
signoff RELEASE=1 NUM_THREADS=12` from an empty build folder at commit `5aa830b` (15 cores)
laid it out with its clock nets on M5 and M6, the layers that its tree and repair stages
estimate them on (the ninth pass, `runs/fcb_port_route.rst`), and its ECO stages ran again
at commit `d0982a1`, whose last session repairs slew at SS and FF, on that routed database:
one buffer on a wire of 71 loads and a clean route after it. The command's run with the
release bars ends `SIGNOFF PASS fcb_port: 28 passed` (`runs/fcb_port_signoff.txt`), and
the own clock, cell, floorplan and scan shift checks pass. That run was the partition's step
of `make signoff RELEASE=1 NUM_THREADS=12` at commit `f6a43d3`, on a build folder whose
partition stages had run again from placement at commit `096faaa` and gave the same netlist,
views and abstract as the layout above, byte for byte. The build of the top's late ECO round at commit `18e33df`
passed the partition's database on, gave the same final database and views byte for byte,
and its partition step again ended `SIGNOFF PASS fcb_port: 28 passed`.

The top level is not yet signed off on the current RTL. Its layout is the eleventh
rebuild (`make signoff RELEASE=1 NUM_THREADS=12` from an empty build folder at commit
`3a9d965`, the flow of `096faaa`) with the late ECO round of commit `18e33df`
(`flow/eco_late.tcl`), run by the same command in a clean clone of `18e33df` on a copy of
that build folder (`runs/scupper_fcb_route.rst`). The eleventh rebuild lays soft placement
blockages over the gaps beside the partition row (`flow/common/top_place.tcl`), routes
globally with no overflow (25.30%) and in detail with no violation, and its ECO's
sessions and detailed route end with no violation. The late round moves the 45 split leaf
buffers whose registers came more than 45 ps after the flop mean halfway toward their
leaf buffers and mends hold in both modes on the extracted wires, and its detailed route
ends with no violation. The command's run with the release bars on that layout
(`runs/scupper_fcb_signoff.txt`) passes setup and hold in both modes at every corner,
electrical, DRC, LVS, IR drop, power, the bench, gate-level simulation, coverage, mutants,
equivalence and crossings. It fails the clock slew limit at TT: 9 of 11,237 clock pins
are over 60 ps, the worst `u_bank_ctrl7.write_hold[1]` at 65.8 ps, none of them behind a
split leaf buffer. Its other failing items are pending rows of the sixth rebuild that no longer fail.
The own checks pass core_clk skew (90.9 ps against 100), the SRAM clock schedule, every FC
clock, the hold-buffer (6.23%) and SLVT shares, the floorplan and scan check, the scan
shift simulation (232 chains, 54,010 scan flops) and the reset simulation. They miss
core_clk insertion (747.2 ps against 600). Flat timing passes setup (+29.8 ps) and
fails hold on one endpoint, by 8.2 ps at SS in shift mode from the input `s_axis0_tvalid`,
whose budget flat timing takes from a register inside a partition.

## Targets and measured results

The `fcb_port` column is the partition's layout of commit `5aa830b`, built by `make signoff
RELEASE=1 NUM_THREADS=12` from an empty build folder, after the ECO stages of commit
`d0982a1` (`make fcb_port NUM_THREADS=12` on its routed database), with the own checks on it
(`runs/fcb_port_route.rst`, the ninth pass's slew repair at FF) and the command's run with
the release bars in the build at commit `f6a43d3` (`runs/fcb_port_signoff.txt`), which
repeated the figures of the same run on the same layout at commit `427a79b` but the die-area
goal. The
`scupper_fcb` column is the eleventh rebuild with its late ECO round: the own checks and
flat timing on its final database, and the command's run with the release bars on it
(`runs/scupper_fcb_signoff.txt`), but the rows of the bench, coverage and mutants, which
come from `signoff run --only lock,design,bench,coverage,mutants` on commit `7301f0e`
(`runs/receive_repair.rst`), whose RTL differs from that of `5aa830b` only in the two
lines that `5aa830b` rewrote for Icarus.
Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for
hold, with 5% OCV derates, the specification's uncertainties and extracted parasitics
unless a row says otherwise. `runs/runs.rst` lists every run.

| target | specification | fcb_port | scupper_fcb | source |
|---|---|---|---|---|
| setup, every mode and corner | slack >= 0 | +70.8 ps (func SS) | +32.4 ps (func SS); flat in the row below | `signoff run` slack |
| hold, every mode and corner | slack >= 0 | +5.2 ps (func FF) | +0.7 ps (shift FF, input `s_axis1_tdata[90]`), +4.3 ps (func FF) | `signoff run` slack |
| routing | no violation, no open or short | 0 router violations | 0 router violations; the routing check passes | router, `signoff run` routing |
| DRC / LVS | kit deck clean beyond stock classes | clean / clean | clean / clean | `signoff run` drc, lvs |
| slew, capacitance, fanout | Liberty's and the SDC's limits (320 ps slew) | pass | pass | `signoff run` electrical |
| clock slew | the command's bar, 60 ps at TT | pass | 65.8 ps, 9 of 11,237 clock pins over | `signoff run` clocks |
| static IR drop | 1% partition, 2% top | passes | 1.02% (VDD) | `signoff run` ir |
| die area | 8,580 / 201,600 um2 | 8,570 um2 | 201,500 um2 | `signoff run` goals, floorplan |
| cells (estimate) | 22,000 / 15,000 | 31,998 at synthesis, 37,437 routed | 30,323 own at synthesis, 55,579 at the end | synthesis, `make cell_checks` |
| utilization | 58% / 53% | 57.8% at synthesis, 64.2% routed | 53.0% at synthesis, 54.7% routed | `make check_floorplan`, `make cell_checks` |
| channels between partitions | <= 12 um | - | 11.7 um | `make check_floorplan` |
| scan chains | <= 250 flops, one domain each | 23 chains of 93 to 242, all shift through (5,347 flops) | 48 chains of 234 to 235; all 232 chains of both levels (54,010 scan flops) shift through | `make scan_shift`, `make check_floorplan` |
| core_clk insertion | <= 600 ps from the corner | 186.5 ps from its pin (mean 178.2 ps) | 747.2 ps (flop mean 680.7 ps) | `make clock_checks` |
| FC clock insertion | <= 350 ps | 127.3 / 101.6 ps from the pins | 128.9 / 103.5 ps from the ports | `make clock_checks` |
| core_clk skew off the schedule | <= 100 ps | 19.3 ps | 90.9 ps | `make clock_checks` |
| FC clock skew | <= 80 ps | 3.5 / 4.8 ps | 3.5 / 4.8 ps | `make clock_checks` |
| useful-skew schedule | offsets <= 150 ps, routed within 20 ps of plan | no offset pin | all 17 SRAM pins within 20 ps of the planned -100 ps, farthest -83.5 ps (`runs/scupper_fcb_skew_schedule.txt`) | `make clock_checks` |
| hold buffers | < 8% / < 10% of cell area | 3.86% (2,748) | 6.23% (7,226) | `make cell_checks` |
| SLVT share | <= 28% of cells | 0.80% | 0.88% | `make cell_checks` |
| sustained line rate, all ports both directions | 100% | 100.00% | 100.00% | bench `+test=workload` |
| core cycles per accepted frame | <= 8 | 7.49 | 7.49 | bench `+test=overdrive` |
| coverage, lines / branches | >= 90% | 97.98% / 97.30% | 98.32% / 97.06% | `signoff run` coverage |
| mutants caught, all / control | >= 85% of 30 / >= 70% of 20 | 28 / 19 | 29 / 18 | `signoff run` mutants |
| power, workload at TT | - | 10.40 mW | 223.9 mW | `signoff run` power |
| flat timing, both modes, SS and FF | slack >= 0 | - | setup +29.8 ps (func SS); hold +5.4 ps (func SS), +2.2 ps (func FF), +1.0 ps (shift FF), -8.2 ps (shift SS, 1 endpoint) | `make flat_timing` |

Areas from synthesis and the floorplan of commit `5aa830b`: each partition's outline is
67.824 x 126.360 um (8,570 um2), eight of them 68,562 um2; the 17 macros take 31,349 um2
(eight 33.25 x 84.0 um staging banks, eight 16.72 x 42.0 um context SRAMs and the 20.33 x
166.6 um tag table); the top's own cells take 5,748 um2 once their flops are scan flops.
At 53% these need 199,357 um2 of core, which the floorplan gives as a die of 634.6 x
317.5 um (core 632.4 x 315.4 um).

## What is closed and what is open

Closed:
- The specification, interface, review tables (R1 to R11, S1 to S6, T1 to T16) and
  the two Murphi models (`make model`).
- The RTL of both levels, frozen at `b8fbb03`, with two changes since, each for a report:
  a third reset synchronizer stage (`3a7015b`) and the receive path repair with 23 scan
  chains a partition (`b9e65c2` to `5aa830b`, `runs/receive_repair.rst`). Every RTL change
  needs a reason from a report, a review or a failing test, named in its commit message.
- The self-checking testbench: twelve runs at both levels, every check on by default,
  coverage and mutants over their bars, all in CI. The repair's seven tests fail on the
  RTL before it and pass after it.
- The four-state reset simulation (`scripts/reset_xprop.sh`).
- The partition's flow from synthesis to GDS, abstract and timing views (each corner in
  a session of its own), from an empty build folder: its own core_clk tree (the mux beside
  the clock pin, a spine, an SLVT tree) routed on M5 and M6, timing repair in both modes at
  both corners, a clean detailed route, a shift-mode hold ECO and a slew repair at SS and FF on the
  routed database, and fill. Earlier layouts of it ended `SIGNOFF PASS` (commits `e2ec237` and `68fae28`,
  before the repair).
- The top's flow from synthesis to GDS on a partition's abstract and views, from an
  empty build folder (the eleventh rebuild) and with a late ECO round on its database:
  its trunk from the southwest corner to a tap in each column group, a local tree below
  each tap, a copy of each clock gate in every tap group with 16 or more of its registers,
  the SRAM clocks on runs of their own from the trunk, the partitions' core_clk and
  scan_clk trunks balanced at the partition's measured latency in each mode, repair in
  both modes, a global route without overflow, a detailed route without a violation, an
  ECO on the routed database in sessions of one mode that share one extraction, threshold
  swaps, and the late round (`flow/eco_late.tcl`), which moves the split leaf buffers of
  late registers toward their leaf buffers and mends hold on the extracted wires. The
  command's run with the release bars on that layout passes setup and hold in both modes
  at every corner, port skew, electrical, routing, DRC, LVS, IR drop, power, placement,
  grid, macros, sdc, constraints, exceptions, crossings, the bench, gate-level
  simulation, coverage, mutants, equivalence, the goals and the level check.
- The project's own checks, each seen to fail on a bad input: the scan shift
  simulation, clock insertion, skew and schedule, hold-buffer and SLVT shares, flat
  timing and the floorplan and scan check.

Open (each miss that a run reported stands in `signoff/pending` with its figure, and a row
on the command's checks names only the items that failed in its last full run):
- The top is not signed off. The command's run with the release bars on the eleventh
  rebuild with its late ECO round fails three checks. In clocks, 9 of 11,237 clock pins
  are over the 60 ps clock slew limit at TT, the worst `u_bank_ctrl7.write_hold[1]` at
  65.8 ps, each on a tree leaf of 7 to 15 loads and none behind a split leaf buffer
  (18 pins up to 103.6 ps before the round, read in OpenSTA). The wire sets these slews:
  the leaf buffers switch at 14 to 28 ps and their loads 30 to 67 um away see 43 to 79 ps
  (`runs/scupper_fcb_route.rst`). In slack and clocks, the
  pending rows of the sixth rebuild for hold and port skew fail because nothing under
  them fails any more; they are now gone. The record failed because `runs/signoff.csv`
  held the sixth rebuild's figures; a run with `--only size,placement,slack,power,routing,goals
  --record` on the same layout has since written this layout's nine figures to it (its goals
  check could not run without the bench's figures, which `--only` left out).
- The top's core_clk insertion is 747.2 ps against 600 ps (769.6 ps before the late round,
  809.4 ps on the sixth rebuild). Three tree plans missed it: on the sixth rebuild's placement
  parasitics the trunk and its balancing delay buffers took 484 to 630 ps to the taps, a
  tap's tree 91 to 236 ps, and a partition's own tree about 190 ps behind its pin
  (`runs/scupper_fcb_cts.rst`).
- Flat timing (`runs/flat_timing.rst`, the late ECO round) fails hold on one endpoint, by
  8.2 ps at SS in shift mode from the input `s_axis0_tvalid` into `s_axis0_tready`. The
  shift SDC takes the input's budget at the register nearest the mean clock arrival
  (`at_mean_arrival`), which flat timing finds inside a partition (649.2 ps) and the top's
  sessions do not. The round's shift session at SS therefore read no miss. Setup passes
  (+29.8 ps), and so does every other hold check (+1.0 ps at worst).
- The ECO's detailed route at the top takes about an hour: in the eleventh rebuild, after
  the flow took the wires of the 1,150 changed nets and of 452 nets beside new, moved or
  resized cells (`53e0ab4`), it ended with no violation after seven passes in 62 minutes
  with no pin without access. The late round's route of 146 nets took 58 minutes, 52 of them in
  the router's first two passes.
- The sign-off command times each partition by its functional views in both modes (one
  Liberty view a corner), so the partitions' pins in shift mode are judged only by the
  project's flat timing.
- The partition's scan_clk reaches its registers 147 ps later than core_clk (mean
  327.1 ps against 180.0 ps behind the pins at SS on the ninth pass's routed partition,
  `build/fcb_port/clock_latency.tcl`), through an input buffer and the test_mode gate
  that its tree steps leave where placement puts them. The top's tree balances each
  partition's clock pins to these figures.
- The partition's hold margin is +5.2 ps at FF; flat timing has read hold inside a
  partition a few ps worse than the partition's own run.
- `make signoff` has not run end to end within one run of the machine. In the eleventh
  rebuild, on 12 threads, the partition took 56 minutes to GDS and views and its sign-off
  run 42 minutes beside the top's build, and the top 4 hours 13 minutes from synthesis to
  its views (detailed route 83 minutes, the ECO's route 62); the top's sign-off run, flat
  timing and the own checks come after that. The late round then took the top 88 minutes
  from `eco_late` to its views, and the top's sign-off run with the release bars 104
  minutes, the routing check ending last. Release 1.0 has not been made.
- The repaired `rx_parse` writes a command's dir bit with the rest of its record's param
  word, which Icarus needs and which costs 472 cells at synthesis (`runs/receive_repair.rst`).
- Mutants that survive (`runs/mutants.rst`): three in the partition's draw and three in
  the top's, each with a reason, from reading the RTL, why no test can catch it from the
  ports. The tool proved none of them equivalent.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command on
both levels for the lock, the design description, the testbench, coverage and the
mutants, the flow of `fcb_port` through detailed placement, the early constraint
checks of both levels, the floorplan and scan check of the placed partition, and the
four-state reset simulation, in three lanes side by side. It took 20 minutes on 15 cores beside a layout run on 12 threads (commit `5aa830b`) and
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
`cts_repair`, `shift_hold`, `grt`, `grt_shift`, `route`, `eco`, `eco_shift`, `eco_route`, `eco_vt`, `eco_late`, `final`, `gds`) saves its database
under `build/LEVEL/`, and `make do-STAGE LEVEL=...` runs one again from its
predecessor. A stage is redone when the content of its sources changes, and the top reads
the partition's views through a stamp of their content, so that views written again the
same leave the top's stages as they are. `NUM_THREADS`
(default 4) pins the thread count of the OpenROAD stages, whose results repeat at a fixed
count. The partition's repair stage mirrors cells with a pass of the flow's own
(`flow/common/mirror.tcl`, seven identical runs); detailed placement's `place_dp` stage
still uses the tool's `optimize_mirroring`. The top's own placement, tree and routing
steps are in `flow/common/top_place.tcl` and `flow/common/top.tcl`, which only the top's
stages read, so that a change there does not make the partition's stages stale.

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
