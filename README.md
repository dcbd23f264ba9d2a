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

![Routed bank partition, run 100](runs/rsq_bank_final.png)

## Status

The design is **not signed off**. Its function passes every sign-off
check that the RTL can be given alone: lock, design, bench (16 of 16
items), coverage and mutants pass in the command that CI runs (`signoff run
signoff/rsq_top.toml --only lock,design,bench,coverage,mutants`) on the tree
of commit `d799e6f` with the calendar's summary word (commit `5ef6046`).
Packet order survives output holds of any length up to 2^15 - 1,024 cycles
(DR-15).

Both partitions are routed clean and finished, of the RTL of commit
`aa07b95`, without the route ECO round (`runs/partitions_routed.rst`). The
bank was finished by the flow of commit `790aff7`, and the calendar in a
checkout of commit `aa07b95`, whose route and finish stages are the same.
Their whole `signoff run`s end SIGNOFF FAIL. The bank's (run 100) passes 23 checks, among them DRC,
LVS, routing, equivalence, the netlist simulation, hold, port skew, power
and its own mutants (30 of 30), and leaves setup (-44.2 ps at SS on 9
write-data inputs, -10.8 ps on 21 `rd_data` outputs), slew (12 pins over
0.32 ns) and IR drop (1.09% on VDD and 1.02% on VSS at the free list's
memory, against 1.0%) open; its clocks check failed only on a pending row
that the run showed to be met, which is now removed. The calendar's (run
102, checked in a tree of its own commit) misses setup on one output
(-13.3 ps at `scan_out[2]`), hold on one endpoint at each corner (-1.2 ps
and -1.8 ps), slew (65 pins at up to 0.327 ns) and a port buffer on two
scan inputs, and its own mutant draw caught 18 of 30 (60%, against 85%).
It passes DRC, LVS, routing, IR drop, equivalence and the netlist
simulation. The route ECO round was reworked and runs, but its reroute of
the bank left 223 markers beside the memories' pins and lost setup (run
99), so the finish takes the detailed route as it stands until the round
routes clean.

Since those runs the calendar has its summary word (commit `5ef6046`), and
its chains end beside their scan ports. That calendar is routed globally
with +0.8 ps of setup, +14.3 ps of hold and no overflow (run 104), and is
to be routed in detail. The bank is to be placed again with the new chain
ends (commit `c0d6763` and after). `rsq_top` is placed with the partitions
as blocks. Keeping its cells out of the channels and of a band above the
partitions' spine pins cut its global-route overflow from at least 30,704
to 17,904 (run 83, DR-10), which still blocks its detailed route, GDS and
sign-off.

The function figures come from the run of commit `d799e6f`'s tree on this
machine, and the CI command passed on a clean checkout of commit `33a87a9`. The layout figures are the runs of `runs/runs.rst`,
with their records: `runs/partitions_routed.rst` (runs 96 to 104),
`runs/partitions_second_pass.rst` (runs 37 to 65) and `runs/top_spine.rst`.
The top's placements used the partitions' views of the first pass, kept
with `make -o`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 880 MHz at SS, 0.63 V, 100 C, 5% OCV | rsq_bank routed and extracted -44.2 ps at sign-off (9 of 11,706 endpoints, write-data inputs, TNS -117 ps); rsq_cal before the summary word -13.3 ps at sign-off on one output (`scan_out[2]`); rsq_cal with the summary word +0.8 ps at global route; rsq_top placed -30.6 ps | runs 100, 102, 104, 82 |
| Hold | 8 ps uncertainty, SS and FF | rsq_bank met at sign-off; rsq_cal -1.2 ps at SS and -1.8 ps at FF, one endpoint each | runs 100, 102 |
| LINK and PLINK loops | at most 700 ps | 655.1 ps and 684.2 ps on the calendar with the summary word, placed (typical-only macro view: estimate) | run 104 |
| 915 MHz by ECO | +4.0% on the frozen netlist | not started | |
| Sustained rate | 0.995 cells in and out per cycle | 1.000 in, 0.996 out; with T at its clamp 1.000 in, 0.998 out | bench, workload and backpressure, tree of commit `d799e6f` |
| Order after output holds | order kept through any hold | kept after holds of 1,000, 2,000 and 20,000 cycles at full load, with no cell late or clamped (backpressure run with seeds 1 to 22, commit `720ff62`) | bench, backpressure, passing on the tree of commit `d799e6f` |
| Dequeue to first beat | at most 9 cycles | 9 on the RTL (`make dequeue-latency-rtl`) | checks, RTL of commit `2e9e540` |
| Cells | about 115,000 placed | synthesized: bank 15,976 x 4, cal 26,061, top 24,216 (114,181); placed bank 18,663, cal 25,419, top 32,584 | synthesis, runs 63, 104, 82 |
| SRAMs | 49 | 49 (36 fakeram_256x64, 4 fakeregfile_64x64, 9 fakeregfile_128x64) | |
| SLVT share | at most 32% of cells | bank 7.7%, cal 6.6%, top 8.6%, placed | runs 45, 104, 48 |
| Utilization | 50% bank, 52% calendar at floorplan | 50.0% and 52.3% | runs 45, 104 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.5% of branches | tree of commit `d799e6f` |
| Mutants | 26 of 30, 14 of 20 in control | top draw 27 of 30, 18 of 20 in control (survivors 2, 7, 8, 91 and 94); bank draw 30 of 30, 18 of 20 (Verification plan, section 5) | tree of commit `d799e6f` |
| Static IR drop | 3% per rail, 1% partitions and 2% top | rsq_bank 1.09% VDD and 1.02% VSS at the free list's memory, at 68.4 mW; rsq_cal 0.69% VDD and 0.61% VSS, at 71.2 mW (typical-only memory views: estimates) | runs 100, 102, sign-off |
| DRC and LVS | no class of error beyond a stock block's | rsq_bank and rsq_cal pass both | runs 100, 102 |
| Spine height | set by the top's worst cut (DR-10) | 120 um; after ten rounds the worst cut needs 95% of its tracks, and 17,904 of overflow remain beside u_cal | run 83 |

## Closed and open

Closed: the specification (`doc/`), the message and pipeline models (`make
model`), the RTL of every level at full size with the calendar's summary
word, review cases 1 to 6 (DR-14 to DR-18), the testbench with twelve runs,
coverage and mutants at their bars (the bank's own draw too), constraints
per level and mode, synthesis and placement of every level, the
partitions' clock trees, global routes, detailed routes and GDS, a whole
`signoff run` of each partition, and the project's own checks (scan flush,
flat timing, outline figures, dequeue latency and the four-state
simulation), each written and seen to fail on its bad case. `make signoff`
runs the whole sign-off of every level and the checks; it stops at the top,
whose route and finish stages are not written.

Open:

- `rsq_bank` (run 100): setup on 9 write-data inputs and 21 `rd_data`
  outputs, slew on 12 pins, and IR drop at the free list's memory. It is to
  be placed again with the new chain ends, and its route ECO mended.
- `rsq_cal`: the routed calendar (run 102) is of the RTL before the
  summary word. The current RTL is routed globally (run 104, with chains
  that moved their last flops, since replaced by a swap) and is to be
  placed again, routed in detail, finished and signed off. The calendar's
  own mutants (18 of 30 in run 102) need better tests.
- The route ECO round: its reroute of the bank left 223 markers (139
  shorts) beside the memories' pins and read -75.1 ps after it (run 99).
- The partitions' views for the top from the routed databases, one corner
  a session.
- `rsq_top`: 17,904 of global-route overflow after ten rounds (DR-10),
  most of it vertical in the first 25 um of the spine beside u_cal. A new
  floorplan of the current top netlist made global placement double its
  wire length in its last 30 iterations (run 81), so runs 82 to 86 used
  run 48's floorplan. Then the tree against the partitions' routed views,
  detailed route, GDS and sign-off.
- Mutants 2, 7 and 8 survive the top's draw. Only the walk's aliasing
  assertion shows mutant 2. Mutant 7 changes a constant of the word search
  that gives the same word and wrap for every input. Mutant 8 forces bit 2
  of the syndrome in the decoder's compare with 72, which cannot change its
  result for any of the 128 syndromes. Mutants 94 and 104 of
  the bank's draw survive (Verification plan, section 5).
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
