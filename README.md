# Atikokan-XTC

Atikokan-XTC is the optical crosstalk and ghost-echo canceller of a 16-channel
APD lidar receiver, in IHP SG13G2 at 133 MHz. The 16 channels form four groups
of four behind shared lens segments. One hardened partition, `xtc_group`, cleans
one group with a 16-multiplier crossbar, a kernel store of five two-port SRAMs
for 64 scan zones and a sign-error LMS loop, and is placed four times under the
top level, `xtc_top`. The top holds input conditioning, the zone and calibration
sequencer, residual monitors, a four-phase register port on its own 20 MHz clock
and the March C- BIST of all 20 SRAMs.

![xtc_group after detailed placement, run g-place-5](doc/pictures/xtc_group_placed.png)

The picture shows `xtc_group` after detailed placement (run g-place-5): five
SRAMs stacked north to south with their pin edges facing the logic channels.

## Status

The design is not signed off. The RTL is frozen, and the outline that its
measured cell areas give is derived in the specification (section 8.1):
partitions of 1482.72 x 1084.86 um and a die of 6180.48 x 1236.06 um
(7.639 mm2, 5.000:1), with a north band of 90.72 um that the top's routing
needs and a west block widened to keep 5:1 (design review DR21). On that
outline the partition is routed to GDS with its two-round ECO stage and has
been through full `signoff` runs (g-signoff-3 to g-signoff-6). The last one
gave SIGNOFF OPEN: setup and hold met (+0.055 and +0.049 ns), 27 checks
passed, DRC, LVS, antenna, equivalence, gate simulation, clocks and IR drop
among them. Open in `signoff/pending` are the slew at one SRAM's clock pins
at the fast corner (0.389 ns against 0.38) and the record that follows a
pass. A trial that split the SRAM clock leaves fixed that slew but missed
setup by 0.059 ns, so it was not kept (g-signoff-7).

The top now routes. Its full global route has no overflow (t-grt-20), after
four faults were found and fixed: the flow's macro extension closed the
bands and channels around the partitions, the scan chains crossed the
partitions in every 50 um stripe, the north band was too thin for the output
slices, and the sample pins were packed at one end of their range
(runs/t-route.rst, sections 9 to 13). It was routed, repaired by the ECO
stage (setup 0.000 ns and hold +0.023 ns on the flow's extraction), streamed
to GDS, and run through a full `signoff` run in both modes at every corner
(t-signoff-1). That run FAILS, and every failing check is listed in
`signoff/pending` with its figure. The largest faults are 40 nets left open
where the ECO's antenna diodes were moved after routing (routing, LVS,
parasitics), the supply drop at the north band's east end (VSS 3.38%), the
gate simulation of the synthesized top, the crossing entries that the top
has never had, and 32 supply pin shapes off the 5 nm grid in DRC. The table below gives each target and where it stands.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup, `func`, slow corner, partition | 0 ns | +0.055 ns | g-signoff-6 | met at the partition |
| Hold, partition, fast corner | 0 ns | +0.049 ns routed and extracted | g-signoff-6 | met at the partition |
| Setup and hold of the top, both modes and corners | 0 ns | func setup met; func hold -0.008 ns (fast); shift setup -2.967 ns on a reset port path, shift hold -0.673 ns at the register port | t-signoff-1 | open |
| Top global route | no overflow | 0 overflow, 23.5% of the resources used | t-grt-20 | met |
| Top detailed route and LVS | clean | 0 router violations; 40 nets open where antenna diodes were moved after routing | t-route-2, t-eco-1, t-signoff-1 | open |
| Static IR drop per rail, 1.25 x power virus | 2% (0.8% per level at 1.0 x) | partition 0.123% (VDD) and 0.101% (VSS); top 0.848% (VDD) and 3.382% (VSS) at the north band's east end, all at 1.0 x | g-signoff-6, t-signoff-1 | open |
| IR drop at clock-tree cells | 1.5% (1.2% flat, 0.4% in a partition, at 1.0 x) | flat check: partition 0.324% (VDD) and 0.348% (VSS); top and flat 3.702% (VDD) and 17.894% (VSS) at tap 16's buffers | t-signoff-1, flat IR check | open |
| Power virus, one partition | none | 31.05 mW | g-signoff-6 | recorded |
| Latency, sample in to corrected out | 16 cycles, fixed | 15 cycles, every word | bench `+test=workload` | met on RTL |
| Throughput | 4.0 cycles per word | 4.00 | bench `+test=workload` | met on RTL |
| LMS visibility | update in reads of sample n+3 | slot t+3 exactly, bit-exact with the model | bench `+test=calib` | met on RTL |
| Mutants, top and partition | 26 of 30 and 14 of 20 | top 28 of 30 and 18 of 20, partition 28 of 30 and 14 of 20 | CI under signoff 1.6d | met |
| Coverage, lines and branches | 90% | passes at both levels | CI | met |
| Cells per partition (planned) | 18,000 | 18,728 standard cells and 5 SRAMs at synthesis | frozen RTL | near plan |
| Top's own cells (planned) | 13,000 | 13,938 at first synthesis | first synthesis | near plan |
| Placed timing within 5% of the period | WNS >= -0.375 ns | partition 0.000 ns, top's own logic 0.000 ns, both on the new outline | g-place-5, t-place-4 | met |

Figures come from the runs named, which are described in `runs/`.

Checks that stand in for the command where it measures nothing, and their
state: the scan shift simulation, the four-state reset simulation and the
macro-pin reset check run in CI on the placed partition. On the routed
layouts of t-eco-1 and g-route-9, the scan shift simulation passed through
all 10 chains, the clock report across both levels passed at both corners,
and the TopMetal2 spacing check passed. Flat timing failed, because the 40
open nets have no parasitics; its other figures are in runs/t-signoff-1.rst.
The SDC sets no limit on clock-path slew, so no clock-pin slew script is
written, and the command's own clock check judges clock-pin slew at the
typical corner.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS at every level is signed off. It also needs Yosys (with its built-in
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, OpenSTA (`sta`) and the IHP SG13G2 kit under `$PDK_ROOT`.

## Use

`build/` is a working folder that every target fills from committed files.

    make ci

is the test command. It runs `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the flow through global placement of `xtc_group` with the
floorplan check, `signoff run --early` on both levels, and the project's own
checks with their deliberate bad inputs (macro-pin resets, four-state reset,
floorplan targets, scan chain trace and shift, TopMetal2 spacing). From a
clean checkout it took about 15 minutes on this machine.

    make -k signoff                # both levels to GDS, signoff on each, the own scripts
    make place-group place-top     # both levels through detailed placement
    make gds-group views-group     # the partition through routing and ECO to GDS and views
    make bench                     # the bench on the RTL, every run
    make check-scan checks         # the own checks on the placed design
    make picture-group picture-top # layout pictures

`make -k signoff` takes hours and is not part of CI. At present it builds
both levels to GDS, gives SIGNOFF OPEN on the partition and SIGNOFF FAIL on
the top, and reports the own scripts' failures listed above.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make fragment |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design descriptions read by `signoff` |
| `tests/` | the project's own checks and their test inputs |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
