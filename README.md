# Scupper-FCB

Scupper-FCB is the bridge engine between eight 32GFC Fibre Channel ports and the
PCIe side of a storage bridge chip. Each port receives FC-NVMe frames from its MAC,
checks their CRC, header, exchange context and buffer-to-buffer credit, and stages
their payload in an SRAM bank, from which a 256-bit AXI4-Stream channel carries it
to the NVMe side. In the other direction two inbound streams carry read data,
transfer-ready requests and responses, and each port builds and sends the FC frames.
The block is built in ASAP7 at 800 MHz as a top level, `scupper_fcb`, with eight
copies of one hardened port partition, `fcb_port`, and 17 SRAM macros.

![placed top level](runs/scupper_fcb_layout_small.png)

The design is not signed off. The partition has been taken to a routed GDS and
through a full run of the sign-off command, which ends SIGNOFF OPEN: 24 checks pass
and two items, both listed below, remain. The top has been taken through its clock
tree to global routing, which overflows in the channels between the partitions since
the partition's pins moved; its detailed routing, GDS and sign-off run are open.

## Targets and measured results

The RTL is frozen at commit `b8fbb03`. Partition figures come from its layout in
`runs/fcb_port_route.rst`, whose stages were run one at a time as the scripts reached
their state at commit `5475abc`, and from the sign-off command's full run on that
layout; a clean rebuild of that commit has not been run. Top figures come from the run
recorded in `runs/scupper_fcb_route.rst`. Timing is at the slow corner (SS, 0.63 V, 100 C) for
setup and the fast corner (FF) for hold, with 5% OCV derates, the specification's
uncertainties and extracted parasitics unless a row says otherwise. `runs/runs.rst`
lists every run.

| target | specification | fcb_port | scupper_fcb | source |
|---|---|---|---|---|
| setup, every mode and corner | slack >= 0 | +87.5 ps (func SS) | -73.2 ps after the tree (estimate) | `signoff run` slack |
| hold, every mode and corner | slack >= 0 | -20.8 ps (shift SS, scan inputs), -2.4 ps (func FF) | not repaired | `signoff run` slack |
| routing | no violation, no open or short | passed, 0 violations | global route overflow 33,480 | `signoff run` routing |
| DRC / LVS | kit deck clean beyond stock classes | both passed | not run | `signoff run` drc, lvs |
| static IR drop | 1% partition, 2% top | 0.23% | not run | `signoff run` ir |
| cells (estimate) | 22,000 / 15,000 | 29,143 at synthesis | 30,358 own at synthesis | synthesis |
| utilization | 58% / 53% | 57.6% at synthesis, 63.9% routed | 53.0% at synthesis | floorplan, `make cell_checks` |
| channels between partitions | <= 12 um | - | 11.7 um | `make check_floorplan` |
| scan chains | <= 250 flops, one domain each | 21 chains of 93 to 240, all shift through | 48 chains of 234 to 235 | `make scan_shift`, `make check_floorplan` |
| core_clk insertion | <= 600 ps from the corner | 297.5 ps from its pin | 894.8 ps, mean 817.1 ps, at the tree stage (estimate) | `make clock_checks` |
| FC clock insertion | <= 350 ps | 143.9 / 106.7 ps from the pins | not measured flat | `make clock_checks` |
| core_clk skew off the schedule | <= 100 ps | 42.4 ps | 211.5 ps at the tree stage (estimate) | `make clock_checks` |
| FC clock skew | <= 80 ps | 8.5 / 9.1 ps | - | `make clock_checks` |
| useful-skew schedule | offsets <= 150 ps, routed within 20 ps of plan | no offset pin | 13 of 17 pins within 20 ps at the tree stage, worst 31.3 ps off (estimate) | `make clock_checks` |
| hold buffers | < 8% / < 10% of cell area | 3.57% | no hold repair yet | `make cell_checks` |
| SLVT share | <= 28% of cells | 0.03% | - | `make cell_checks` |
| sustained line rate, all ports both directions | 100% | 100.00% | 100.00% | bench `+test=workload` |
| core cycles per accepted frame | <= 8 | 7.49 | 7.49 | bench `+test=overdrive` |
| coverage, lines / branches | >= 90% | 97.3% / 96.5% | 97.7% / 96.4% | `signoff run` coverage |
| mutants caught, all / control | >= 85% of 30 / >= 70% of 20 | 26 / 18 | 27 / 17 | `signoff run` mutants |
| power, workload at TT | - | 9.19 mW | - | `signoff run` power |
| flat timing, both modes, SS and FF | slack >= 0 | - | not run on routed netlists | `make flat_timing` |

Areas of the frozen design, from its synthesis and floorplan: each partition's outline
is 64.368 x 120.960 um (7,786 um2), eight of them 62,287 um2; the 17 macros take 31,349
um2 (eight 33.25 x 84.0 um staging banks, eight 16.72 x 42.0 um context SRAMs and the
20.33 x 166.6 um tag table); the top's own cells take 4,930 um2 at synthesis. At 53%
these need 185,970 um2 of core, which the floorplan gives as a die of 603.5 x 311.0 um
(core 601.3 x 308.9 um).

## What is closed and what is open

Closed:
- The specification, interface, review tables (R1 to R11, S1 to S6, T1 to T15) and
  the two Murphi models (`make model`).
- The RTL of both levels, frozen at `b8fbb03`. Every later RTL change needs a reason
  from a report, a review or a failing test, named in its commit message.
- The self-checking testbench: twelve runs at both levels, every check on by default,
  coverage and mutants over their bars, all in CI.
- The four-state reset simulation (`scripts/reset_xprop.sh`).
- The partition from RTL to a routed GDS (`make fcb_port`): scan chains stitched by
  location, clock trees, repair at both corners in both modes, global and detailed
  routing with no violation, fill, GDS, the abstract and a timing view per mode and
  corner, each corner in a session of its own. The full sign-off run of the partition
  passes every check but the two listed below.
- The project's own checks, each seen to fail on a bad input: the scan shift
  simulation, clock insertion, skew and schedule, hold-buffer and SLVT shares, flat
  timing and the floorplan and scan check.

Open (each stands in `signoff/pending` with its figure):
- The partition's reset synchronizers feed their first stage to the FIFO clear logic
  (`rst_next`), which the crossings check rejects. The fix is a third stage, which
  moves every reset release by one cycle.
- The partition misses hold on one scan input path by up to 21 ps in shift mode after
  routing; the hold ECO on the routed database did not converge and is switched off.
- The top's global route overflows by 33,480 along the partition row. The top's
  floorplan was made for the partition's first pinout; since the partition's context,
  tag and configuration pins moved to the foot of its west edge, their wires crowd the
  12 um channels (`runs/scupper_fcb_route.rst`). The pins have to move again and the
  top be placed anew before it is routed.
- The top's clock tree misses its targets: 894.8 ps of insertion and 211.5 ps of
  skew at the tree stage, gated branches later than ungated ones, and four SRAM clock
  pins more than 20 ps off their offset. Hold repair
  is off at the top until that comes down, and its detailed routing, GDS and sign-off
  run have not been done.
- Flat timing has not yet run on routed netlists of both levels, and the scan shift
  simulation not on the top's final netlist.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command on
both levels for the lock, the design description, the testbench, coverage and the
mutants, the flow of `fcb_port` through detailed placement, the early constraint
checks of both levels, the floorplan and scan check, and the four-state reset
simulation, in three lanes side by side. It takes about 11 minutes on 15 cores and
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
| `make model` | the two Murphi models (outside CI) |

Each stage (`synth`, `scan`, `floorplan`, `tap`, `pdn`, `place`, `place_dp`, `cts`,
`cts_repair`, `shift_hold`, `grt`, `route`, `eco`, `final`, `gds`) saves its database
under `build/LEVEL/`, and `make do-STAGE LEVEL=...` runs one again from its
predecessor. A stage is redone when the content of its sources changes. `NUM_THREADS`
(default 4) pins the thread count of the OpenROAD stages, whose results repeat exactly
at a fixed count.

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
| `runs/` | run table, run records, layout pictures and report excerpts |
