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

The design is not signed off. The partition has been rebuilt from the RTL of this
commit with every core-side pin on its south edge and taken to GDS and a full run of
the sign-off command, which fails: its detailed route stalls at that edge and stops with
1,744 violations, which also fail DRC, LVS and the slew limit there. The top has been
placed on that partition's abstract, its clock tree built and its hold repaired in both
modes, and it routes globally without overflow; its detailed routing, GDS and sign-off
run are open.

## Targets and measured results

The RTL was frozen at commit `b8fbb03`; one later change, commit `3a7015b` (a third
reset synchronizer stage, asked for by the crossings check), is the RTL of every figure
below. Partition figures come from the layout built stage by stage as the flow reached
commit `99769be` (no clean rebuild of that commit was run) and from the sign-off
command's full run on it (`runs/fcb_port_route.rst`). Its SDC
then counted the FC budgets from the clock's edge at the pin, which the sdc check
rejected; commit `8113680` reverted that, and the partition has not been rebuilt
since. Top figures come from the stages of `runs/scupper_fcb_route.rst` with the same
flow, up to hold repair, with placement parasitics. Timing is at the slow corner (SS,
0.63 V, 100 C) for setup and the fast corner (FF) for hold, with 5% OCV derates, the
specification's uncertainties and extracted parasitics unless a row says otherwise.
`runs/runs.rst` lists every run.

| target | specification | fcb_port | scupper_fcb | source |
|---|---|---|---|---|
| setup, every mode and corner | slack >= 0 | +25.2 ps (func SS) | -86.1 ps after hold repair (estimate) | `signoff run` slack |
| hold, every mode and corner | slack >= 0 | -1.5 ps (shift FF, one endpoint) | repaired with placement parasitics | `signoff run` slack |
| routing | no violation, no open or short | 1,744 router violations at the south edge | global route without overflow | `signoff run` routing |
| DRC / LVS | kit deck clean beyond stock classes | 71 markers / 87 shorts, at the south edge | not run | `signoff run` drc, lvs |
| static IR drop | 1% partition, 2% top | 0.21% | not run | `signoff run` ir |
| cells (estimate) | 22,000 / 15,000 | 29,146 at synthesis | 30,323 own at synthesis | synthesis |
| utilization | 58% / 53% | 57.6% at synthesis, 65.0% routed | 53.0% at synthesis, 54.6% after the tree | floorplan, `make cell_checks` |
| channels between partitions | <= 12 um | - | 11.7 um | `make check_floorplan` |
| scan chains | <= 250 flops, one domain each | 21 chains of 93 to 240, all shift through | 48 chains of 234 to 235 | `make scan_shift`, `make check_floorplan` |
| core_clk insertion | <= 600 ps from the corner | 295.6 ps from its pin | 996.9 ps, flop mean 873.1 ps, after the tree (estimate) | `make clock_checks` |
| FC clock insertion | <= 350 ps | 142.3 / 99.7 ps from the pins | not measured flat | `make clock_checks` |
| core_clk skew off the schedule | <= 100 ps | 29.6 ps | 275.4 ps after the tree (estimate) | `make clock_checks` |
| FC clock skew | <= 80 ps | 8.9 / 4.8 ps | - | `make clock_checks` |
| useful-skew schedule | offsets <= 150 ps, routed within 20 ps of plan | no offset pin | up to 51.6 ps off the plan after the tree (estimate) | `make clock_checks` |
| hold buffers | < 8% / < 10% of cell area | 5.19% | 12.96% (14,411) after the tree | `make cell_checks` |
| SLVT share | <= 28% of cells | 0.04% | 0.20% | `make cell_checks` |
| sustained line rate, all ports both directions | 100% | 100.00% | 100.00% | bench `+test=workload` |
| core cycles per accepted frame | <= 8 | 7.49 | 7.49 | bench `+test=overdrive` |
| coverage, lines / branches | >= 90% | 97.34% / 96.49% | 97.84% / 96.46% | `signoff run` coverage |
| mutants caught, all / control | >= 85% of 30 / >= 70% of 20 | 26 / 18 | 28 / 17 | `signoff run` mutants |
| power, workload at TT | - | 9.31 mW | - | `signoff run` power |
| flat timing, both modes, SS and FF | slack >= 0 | - | not run on routed netlists | `make flat_timing` |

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
- The partition's clock trees, timing repair in both modes and at both corners, fill,
  GDS, abstract and timing views, each corner in a session of its own, and every
  sign-off check but those listed below; its reset crossings pass since the third
  synchronizer stage, and its scan inputs meet hold since repair takes them 60 ps early.
- The top's floorplan on the partition's south-edge pinout, its clock trunk, a scan_clk
  trunk that brings the partitions to the top's registers in shift mode, chains ordered
  by clock arrival after the tree, and a global route without overflow.
- The project's own checks, each seen to fail on a bad input: the scan shift
  simulation, clock insertion, skew and schedule, hold-buffer and SLVT shares, flat
  timing and the floorplan and scan check.

Open (each stands in `signoff/pending` with its figure):
- The partition's detailed route stalls near 1,800 violations within 10 um of its
  south edge, under the pin registers of the context, tag and configuration ports and
  the east end of the bank words, and stops after six passes. Routing, DRC, LVS (87
  shorts) and the slew limit fail there, and setup fell to +25.2 ps. Those registers
  need room away from the edge (`runs/fcb_port_route.rst`).
- The partition misses hold by 1.5 ps on one functional input in shift mode at FF.
- The partition's layout predates the revert of its FC budgets (sdc check).
- The top's clock tree misses its targets (996.9 ps insertion, 275.4 ps skew, SRAM
  pins up to 51.6 ps off their offset after the tree), its hold repair needs 14,411
  buffers (12.96%), and setup misses by 86.1 ps, the worst path into the enable of an
  outbound channel's clock gate. Its repair at global routing, detailed routing,
  GDS and sign-off run have not finished.
- Flat timing has not yet run on routed netlists of both levels. The scan shift
  simulation passes through all 216 chains of a top netlist after the tree with the
  partition's final netlist, but the top has no final netlist yet.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command on
both levels for the lock, the design description, the testbench, coverage and the
mutants, the flow of `fcb_port` through detailed placement, the early constraint
checks of both levels, the floorplan and scan check, and the four-state reset
simulation, in three lanes side by side. It takes about 11 minutes on 15 cores (12.6 under other load) and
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
