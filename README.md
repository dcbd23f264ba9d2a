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

![Routed bank partition, run 60](runs/rsq_bank_final.png)

## Status

The design is **not signed off**. Its function passes every sign-off
check that the RTL can be given alone: design, bench (16 of 16 items),
coverage and mutants pass in the command that CI runs (`signoff run
signoff/rsq_top.toml --only lock,design,bench,coverage,mutants`) on commit
`b1c789e`, and lock, which CI cannot judge, passed in the same command on
this machine on commit `720ff62`. Packet order now survives output holds of any
length up to 2^15 - 1,024 cycles (DR-15): the hub merges only cells that
file inside the calendar's window, and a far cell waits at the head of its
plane queue.

The partitions are in their second pass from the current RTL, with the
changes that the first sign-off run of the bank called for (grid, port
buffers, scan chain ends, the memories' clock). `rsq_bank` and `rsq_cal`
are routed globally without overflow. `rsq_bank` is routed clean, its GDS
is merged, and its second whole `signoff run` (run 60) ended SIGNOFF FAIL:
20 checks pass, among them routing, DRC, LVS, equivalence and the netlist
simulation, and setup, hold, port skew, slew, IR drop and mutants miss, as
`signoff/pending` lists. Two causes were found after that run and fixed in
the flow, and a new global route of the bank with both fixes (run 65) ends
at -25.1 ps of setup, -29.9 ps of TNS and +12.6 ps of hold, against -43.7
ps, -3,105 ps and +5.0 ps before (run 53); it has not been routed in
detail. `rsq_cal`'s detailed route was started and stopped, to route its
clock on M5 and M6, and has not been run to its end. `rsq_top` is placed
with the partitions as blocks, but its global route still overflows above
the hub (DR-10), so it has no detailed route, GDS or full sign-off run.

The function figures come from the CI command on commit `b1c789e`. The
layout figures are the runs of `runs/runs.rst`: the second pass is
`runs/partitions_second_pass.rst` (runs 37 to 65), the top
`runs/top_spine.rst`. The bank's RTL is unchanged since commit `8912fc6`,
and the calendar's and the top's netlists are of commit `720ff62`. The bank
was routed and finished by the flow of commit `6f76f59` (runs 58 to 60),
and runs 63 to 65 are the flow of commit `59344f4`. The top's placement and
route used the partitions' views of the first pass, kept with `make -o`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 880 MHz at SS, 0.63 V, 100 C, 5% OCV | rsq_bank routed and extracted -82.1 ps at sign-off (249 endpoints, write-data inputs; clock routed 57% on M2 and M3); rsq_cal at global route +0.7 ps; rsq_top placed -1.2 ps | runs 60, 62, 48 |
| Hold | 8 ps uncertainty, SS and FF | rsq_bank -11.6 ps at FF on 3 memory inputs; rsq_cal at global route +15.0 ps | runs 60, 62 |
| LINK and PLINK loops | at most 700 ps | 640.5 ps and 587.5 ps on the calendar with the merge window, placed (typical-only macro view: estimate) | run 54 |
| 915 MHz by ECO | +4.0% on the frozen netlist | not started | |
| Sustained rate | 0.995 cells in and out per cycle | 1.000 in, 0.996 out; with T at its clamp 1.000 in, 0.998 out | bench, workload and backpressure |
| Order after output holds | order kept through any hold | kept after holds of 1,000, 2,000 and 20,000 cycles at full load, with no cell late or clamped (bench seeds 1 to 22) | bench, backpressure |
| Dequeue to first beat | at most 9 cycles | 9 on the RTL (`make dequeue-latency-rtl`) | checks |
| Cells | about 115,000 placed | synthesized: bank 15,976 x 4, cal 25,211, top 24,216 (113,331); placed bank 18,630, cal 24,629, top 32,383 | synthesis, runs 45, 54, 48 |
| SRAMs | 49 | 49 (36 fakeram_256x64, 4 fakeregfile_64x64, 9 fakeregfile_128x64) | |
| SLVT share | at most 32% of cells | bank 7.7%, cal 6.6%, top 8.6%, placed | runs 45, 54, 48 |
| Utilization | 50% bank, 52% calendar at floorplan | 50.0% and 51.8% | runs 45, 54 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.5% of branches | CI, commit `b1c789e` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 in control; survivors 2, 7, 91 and 94 (Verification plan, section 5) | CI, commit `b1c789e` |
| Static IR drop | 3% per rail, 1% partitions and 2% top | rsq_bank VSS 1.64%, VDD 1.09%, at 68.5 mW (typical-only memory views: estimate); the VSS peak is in rows that the floorplan now removes | run 60, sign-off |
| DRC and LVS | no class of error beyond a stock block's | rsq_bank passes both | run 60, sign-off |
| Spine height | set by the top's worst cut (DR-10) | 120 um; after ten rounds the worst cut needs 92% of its tracks, but 30,704 of overflow remain above the hub | run 56 |

## Closed and open

Closed: the specification (`doc/`), the message and pipeline models (`make
model`), the RTL of every level at full size, review cases 1 to 6 (DR-14 to
DR-18), the testbench with twelve runs, coverage and mutants at their bars,
constraints per level and mode, synthesis and placement of every level,
the partitions' clock trees and global routes from the current RTL, and
the project's own checks (scan flush, flat timing, outline figures,
dequeue latency and the four-state simulation), each written and seen to
fail on its bad case. `make signoff` runs the whole sign-off of every level
and the checks; it stops at the top, whose route and finish stages are not
written.

Open:

- `rsq_bank`: setup on the write-data inputs and the `rd_data` outputs,
  hold on three memory inputs, port skew on 13 write edge registers, slew
  on four port-buffer inputs, IR drop (1.64% VSS, 1.09% VDD against 1%) and
  the block's mutants (24 of 30, six survivors in the SEC-DED decoder and
  the free list). Two causes were found and fixed in the flow after the
  run: the clock was routed on M2 and M3, and the stack-gap rows were not
  cut. The route ECO stage's incremental route reported 392,358 markers
  and was stopped, so it needs rework. The bank is to be routed in detail
  from its new global route (run 65).
- `rsq_cal`: detailed route (its first iteration left 9,255 markers), GDS
  and sign-off.
- The partitions' views for the top from routed databases.
- `rsq_top`: the spine's global route (DR-10). Most of the remaining
  overflow lies in the gcells on the partitions' north edge above the hub;
  aligning that edge with the gcell grid and keeping the top's cells out of
  a band along it are the next changes. Then the tree against the
  partitions' routed views, detailed route, GDS and sign-off.
- Mutant 2 survives the sign-off draw. Only the walk's aliasing assertion
  shows it, in the calendar's unit bench and in stage B8 of the top-level
  bench, because the walk takes the bucket back through the prefetch and
  keeps order at the ports.
- Flat timing, the summed IR drop and the top's scan flush, which need the
  routed levels; RTL freeze with the outline; the 915 MHz timing ECO.
- The merge window is a change of the architecture that no review has read
  yet (Design review, DR-15).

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
| `make signoff`, `make signoff-LEVEL` | every level to GDS and its whole `signoff run`, then the project's checks (outside CI) |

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
