# ----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of one level to ASAP7 cells
# ----------------------------------------------------------------------------

yosys -import

set level $::env(LEVEL)
set out   $::env(BUILD)/$level/synth
set kit   $::env(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set macros   {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
set seq_libs {}
foreach vt {LVT RVT SLVT} {
  lappend seq_libs $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set logic_libs [lsort [glob $out/lib/asap7sc7p5t_*_SS_nldm_*.lib]]

# Kit cells and macros as black boxes
foreach lib [concat $logic_libs $seq_libs] {
  read_liberty -lib $lib
}
foreach macro $macros {
  read_liberty -lib $kit/$macro.lib
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# The level's own files, from its design description, in name order with
# the package first
set sources [lsort $::env(SOURCES)]
set sources [linsert [lsearch -all -inline -not -exact $sources rtl/rsq_pkg.sv] 0 rtl/rsq_pkg.sv]

# The partitions are hardened on their own, so the top keeps them as black
# boxes with the ports of their RTL.
if {$level eq "rsq_top"} {
  read_slang --ignore-assertions --top rsq_bank --top rsq_cal {*}$sources
  blackbox rsq_bank rsq_cal
  set sources [lsearch -all -inline -not -regexp $sources {rtl/rsq_(bank|cal)\.sv$}]
}

read_slang --ignore-assertions --top $level {*}$sources
hierarchy -check -top $level

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Adders take the Kogge-Stone carry tree instead of the kit's full-adder
# cells, which are slow at SS.
synth -top $level -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Register names
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# Every flop maps to DFFHQN, whose scan twin SDFH is swapped in after the
# floorplan. Flops without a scan twin are barred, so a negative-edge or
# asynchronous flop in the RTL stops synthesis at the mapping check.
dfflibmap -liberty $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  -dont_use DFFHQx4* \
  -dont_use DFFLQ* \
  -dont_use DFFASRHQN* \
  -dont_use ASYNC_DFFH*
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

# ABC sees every register output and partition pin as arriving at time zero.
# The target leaves room in the 915 MHz period for the latest of them, a far
# bank's output after 270 um of wire, and for placement.
set abc_delay 450

# Register outputs are driven by BUFx2, and register inputs are loaded with
# 3.9 fF, about four BUFx2 inputs.
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file

set abc_args {}
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend abc_args -dont_use $pattern
}

abc {*}$abc_args -D $abc_delay -constr $constraints
splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties and feedthroughs
# ----------------------------------------------------------------------------

# One tie cell for each constant pin keeps tie nets local, and leaves each
# tied scan output on a net of its own for the chain stitcher.
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/$level.v

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

proc count {pattern} {
  regexp {(\d+) objects} [tee -q -s result.string select -count $::level/t:$pattern] -> number
  return $number
}

set stat_args {}
foreach lib [concat $logic_libs $seq_libs] {
  lappend stat_args -liberty $lib
}
foreach macro $macros {
  lappend stat_args -liberty $kit/$macro.lib
}
set table [tee -q -s result.string stat {*}$stat_args]
regexp {Chip area for module '[^']*': ([0-9.]+)} $table -> area
regexp {Chip area for module '[^']*': ([0-9.]+)} [tee -q -s result.string stat {*}$stat_args $level/t:*_ASAP7_75t_*] -> cell_area

set cells       [count *]
set macro_count [expr {[count fakeram*] + [count fakeregfile*]}]
set blocks      [expr {[count rsq_bank] + [count rsq_cal]}]
set std_cells   [expr {$cells - $macro_count - $blocks}]
set buffers     [count BUF*]
set ties        [count TIE*]
set slvt        [count *_ASAP7_75t_SL]
set slvt_share  [expr {100.0 * $slvt / $std_cells}]

# The size check allows 1.5 times the planned cells, buffers and ties aside.
set file [open signoff/$level.limits.toml]
regexp -line {^cells\s*=\s*(\d+)} [read $file] -> planned
close $file

set file [open $out/stat.txt w]
puts $file [format "%-16s %s"    level          $level]
puts $file [format "%-16s %d"    cells          $cells]
puts $file [format "%-16s %d"    logic_cells    [expr {$cells - $buffers - $ties}]]
puts $file [format "%-16s %d"    cells_allowed  [expr {3 * $planned / 2}]]
puts $file [format "%-16s %d"    flops          [count DFF*]]
puts $file [format "%-16s %d"    clock_gates    [count ICG*]]
puts $file [format "%-16s %d"    macros         $macro_count]
puts $file [format "%-16s %d"    partitions     $blocks]
puts $file [format "%-16s %d"    buffers        $buffers]
puts $file [format "%-16s %d"    lvt_cells      [count *_ASAP7_75t_L]]
puts $file [format "%-16s %d"    rvt_cells      [count *_ASAP7_75t_R]]
puts $file [format "%-16s %d"    slvt_cells     $slvt]
puts $file [format "%-16s %.1f"  slvt_share_pct $slvt_share]
puts $file [format "%-16s %.1f"  area_um2       $area]
puts $file [format "%-16s %.1f"  cell_area_um2  $cell_area]
puts $file [format "%-16s %.1f"  macro_area_um2 [expr {$area - $cell_area}]]
puts $file ""
puts $file $table
close $file

# The specification allows at most 32% SLVT cells.
if {$slvt_share > 32.0} {
  error [format "SLVT share %.1f%% is over the 32%% limit" $slvt_share]
}
