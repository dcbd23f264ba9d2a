# Myeik-RSQ egress resequencing slice

Myeik-RSQ is the egress cell resequencing and reassembly slice of a
switch-fabric interface chip, in ASAP7. Cells sprayed over four fabric
planes arrive out of order on four 128-bit plane ports. Each bank partition
checks a cell's CRC-32, codes it with SEC-DED and stores it, a calendar puts
the cells back in timestamp order behind an adaptive threshold, and
reassembly rebuilds packets for 256 source and priority contexts and sends
them on one 512-bit valid/ready port. The top level, `rsq_top`, holds four
bank partitions (`rsq_bank`, 10 macros each), one calendar partition
(`rsq_cal`, 9 macros), the merge hub, the read path, the ingress slice's
640-bit bus pipeline and the AXI4-Lite registers: 49 SRAMs in all. The slice
is closed at 880 MHz and is to be raised to 915 MHz by timing ECO.

![Routed bank partition, run 32](runs/rsq_bank_final.png)

## Status

The design is **not signed off**, and its levels are in their first full
pass. `rsq_bank` is routed clean, its GDS is merged, and its
first whole `signoff run` fails on setup, slew, port buffers, clock slew,
IR drop and smaller items, all listed in `signoff/pending`. `rsq_cal` has a clock
tree and a global route without overflow, and its detailed route was stopped
unfinished. `rsq_top` is placed with the partitions as
blocks and has a clock tree, but its global route overflows at the spine,
so it has no detailed route, GDS or full sign-off run.

A second review of the specification gave six cases. Three are fixed in
the RTL, the reference model and the testbench, and two were already
handled and now have directed tests. The sixth, packet order after
output holds in which the planes keep stamping, is open in part (DR-15), so
the testbench's backpressure run fails, and coverage and mutants, which need
every run to pass, are open with it.

The function figures come from `signoff run signoff/rsq_top.toml --only
lock,design,bench,coverage,mutants` on commit `8912fc6`, which ended
SIGNOFF PARTIAL with bench, coverage and mutants open, and from the same run
on a copy of that commit with the backpressure run left out, where the
table says so. The layout figures are the runs of `runs/runs.rst`. The
layouts were made from netlists of the RTL before the
review fixes (commit `07c8d01` for the calendar and the top; the bank's
netlist has the same 15,967 cells as that of commit `273a153`), and the
calendar's later RTL has been placed only (run 24).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 880 MHz at SS, 0.63 V, 100 C, 5% OCV | rsq_bank routed and extracted: -111.4 ps setup at sign-off (165 endpoints), -47.4 ps after the route ECO's repair before its re-route; rsq_cal at global route -6.9 ps; rsq_top with its clock tree -88.6 ps on the 82 um spine, -132.9 ps on the 120 um spine | runs 21, 25, 30, 32, sign-off |
| Hold | 8 ps uncertainty, SS and FF | rsq_bank routed +7.9 ps SS, +8.9 ps FF; rsq_top with its clock tree -35.0 ps (82 um spine), -49.0 ps (120 um) | runs 21, 25, 32 |
| LINK and PLINK loops | at most 700 ps | 638.1 ps and 658.8 ps on the calendar with the reference time, placed (typical-only macro view: estimate) | run 24 |
| 915 MHz by ECO | +4.0% on the frozen netlist | not started | |
| Sustained rate | 0.995 cells in and out per cycle | 1.000 in, 0.996 out; with T at its clamp 1.000 in, 0.998 out | bench, workload and backpressure |
| Order after output holds | order kept through any hold | reordered after holds of 1,000 to 20,000 cycles at full load (DR-15) | bench, backpressure (fails) |
| Dequeue to first beat | at most 9 cycles | 9 on the RTL (`make dequeue-latency-rtl`) | checks |
| Cells | about 115,000 placed | synthesized at commit `8912fc6`: bank 15,976 x 4, cal 25,814, top 23,842 (113,560); placed top 35,015 with its port and repair buffers | synthesis, runs 18, 24 |
| SRAMs | 49 | 49 (36 fakeram_256x64, 4 fakeregfile_64x64, 9 fakeregfile_128x64) | |
| SLVT share | at most 32% of cells | bank 7.9% routed, cal 9.2% placed, top 5.5% placed | runs 12, 18, 32 |
| Utilization | 50% bank, 52% calendar at floorplan | 49.9% and 51.7% | runs 11, 12 |
| Coverage | 90% of lines and branches | cannot run while backpressure fails; 98.4% and 97.6% with it left out | sign-off, commit `8912fc6` |
| Mutants | 26 of 30, 14 of 20 in control | cannot run while backpressure fails; 29 of 30 and 18 of 20 with it left out, survivors 7, 91 and 94 (unreachable from the ports, Verification plan) | sign-off, commit `8912fc6` |
| Static IR drop | 3% per rail, 1% partitions and 2% top | rsq_bank VSS 1.94% (fails its 1%), VDD within it, at 67.7 mW (typical-only memory views: estimate) | sign-off, rsq_bank |
| DRC and LVS | no class of error beyond a stock block's | rsq_bank passes both | sign-off, rsq_bank |
| Spine height | set by the top's worst cut (DR-10) | 120 um; the worst cut still needs 133% of its tracks after ten rounds | runs 19, 26 |

## Closed and open

Closed: the specification (`doc/`), the message and pipeline models (`make
model`), the RTL of every level at full size, review cases 2 to 6 (DR-14 and
DR-16 to DR-18), the testbench with twelve runs, constraints per level and
mode, synthesis and placement of every level, clock trees of all three
levels on the netlists before the review fixes, the route and GDS of
`rsq_bank` with its first whole sign-off run, and the project's own checks
(scan flush, flat timing, outline figures, dequeue latency and the
four-state simulation), each written and seen to fail on its bad case. Of
these the scan flush has passed on the routed bank and the four-state
simulation on the RTL; the others wait for routed levels.

Open:

- DR-15: packet order after output holds in which the planes keep stamping
  after the merge stalls. The cause and two ways to fix it are in
  `runs/cal_reference_time.rst`; both change the architecture. Coverage and
  mutants wait for it.
- `rsq_bank` sign-off misses: setup (the route ECO stage is written and
  reached -47.4 ps before re-routing), slew on eight pins, 84 ports without
  a buffer, clock slew at TT on four pins, VSS drop 1.94% against 1%, two
  unread `bank_id` inputs and the netlist simulation, which stopped on an
  RTL assertion active before reset (fixed since in the RTL, not re-run).
- `rsq_cal`: detailed route, GDS and sign-off, on the netlist of the
  current RTL. Its first detailed route took over four hours on four
  threads and was stopped unfinished; the grid's via stacks every 2.7 um
  and the memories' dense pin edges are the suspected causes.
- Every layout so far came from netlists before the review fixes,
  with some stages run on kept checkpoints (`make -o`). A plain `make` now
  rebuilds every level from the current RTL, which has not been done.
- `rsq_top`: the spine's global route (DR-10; removing the hub region cut
  the worst cut to 84% in run 36, not yet in the flow), timing after the
  tree (DR-11), detailed route, GDS and sign-off.
- The calendar's bitmap has no summary word: the walk scans one 16-bucket
  word per cycle, where the statement of work asks for a summary word that
  skips empty buckets.
- Flat timing, the summed IR drop and the top's scan flush, which need the
  routed levels; `make signoff`; RTL freeze with the outline; the 915 MHz
  timing ECO.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
1.6 or later), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, rumur (for `make model`, installed by it), Python 3
with pytest, ImageMagick for pictures, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read where it lies.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, `signoff` on lock, design, bench, coverage and mutants, synthesis of every level, rsq_bank through placement, `signoff --early` on every level, the floorplan check, the four-state simulation, and the failing cases of the project's own checks |
| `make bench` | builds the testbench with Verilator and runs every run |
| `make model` | both Murphi models (outside CI) |
| `make synth-LEVEL`, `make place-LEVEL` | one level through synthesis or placement |
| `make cts-LEVEL`, `global-route-LEVEL`, `route-LEVEL`, `route-eco-LEVEL`, `final-LEVEL` | the later stages of a partition, each from the checkpoint before it |
| `make abstract-LEVEL` | a partition's LEF and its Liberty views at SS, TT and FF, one corner per session (`ABSTRACT_STAGE=4_cts` before routing) |
| `make place-rsq_top`, `cts-rsq_top`, `grt-rsq_top` | the top with the partitions as blocks, its clock tree and its global route with the congestion map |
| `make fourstate`, `make checks`, `make checks-bad` | the four-state simulation, the project's own checks on the final netlists, and their failing cases |

Give `build/` as a link to a folder under `/var/cache` to keep runs between
checkouts; a stage is redone only when its inputs' content changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the macros and the clock gate |
| `tb/` | top-level testbench and unit benches |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, partitions, micro-architecture, review, integration |
| `runs/` | run table, run records and layout pictures |
