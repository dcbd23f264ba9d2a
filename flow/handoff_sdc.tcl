# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Top hand-off constraints of one mode, and their read-back
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set mode     $::env(MODE)
set out_dir  $::env(OUT_DIR)
set sdc      $out_dir/rsq_top_$mode.sdc
set slacks   $out_dir/rsq_top_$mode.slack

# The kit's harmless Liberty messages, as in the flow
suppress_msg 1111 1212

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The slow Liberty links the netlist and holds the ports' driving cell.
foreach tag {R L SL} {
  set vt ${tag}VT
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# The partitions link as black boxes. The constraints name top ports only.
suppress_msg 198
read_verilog $::env(NETLIST)
link_design rsq_top

# Worst slack at every endpoint, at both path delays
proc endpoint_slacks {} {
  set lines {}
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      lappend lines "$delay [get_full_name [get_property $path endpoint]] [get_property $path slack]"
    }
  }
  return [lsort $lines]
}

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# A fresh session reads the hand-off file alone. Any message while reading,
# or any endpoint slack other than the project's constraints gave, fails.
if {[info exists ::env(CHECK)]} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} error]
  set messages [sta::redirect_string_end]
  if {$failed || [string trim $messages] ne ""} {
    puts "FAIL  read     [file tail $sdc]: $error$messages"
    exit 1
  }
  puts "PASS  read     [file tail $sdc] read without a message"

  set file [open $slacks]
  set expected [split [string trim [read $file]] \n]
  close $file
  set found [endpoint_slacks]

  set differ 0
  foreach line $found reference $expected {
    if {$line ne $reference} {
      if {$differ < 10} {
        puts "      got $line, project's SDC $reference"
      }
      incr differ
    }
  }
  if {$differ} {
    puts "FAIL  slack    $differ of [llength $expected] endpoint slacks differ from the project's SDC"
    exit 1
  }
  puts "PASS  slack    [llength $found] endpoint slacks as with the project's SDC"
  exit
}

# ----------------------------------------------------------------------------
# Constraints with literal values
# ----------------------------------------------------------------------------

# The flow's free scan enable stays off, because sign-off and the chip
# hold scan_en by case analysis in each mode.
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc constraints/rsq_top_$mode.sdc

# The netlist has no clock tree, so every port delay counts from the clock
# edge at the clock port instead of the mean arrival at the registers.
file mkdir $out_dir
write_sdc -no_timestamp $sdc.written

set file [open $sdc.written]
set body [read $file]
close $file
file delete $sdc.written

# The project's banner replaces the writer's, and the units are stated,
# since the values are in the ASAP7 Liberty's picoseconds and femtofarads.
regsub {^(#+\n# Created by write_sdc\n#+\n)} $body {} body
set rule       [string repeat - 76]
set mode_names {func "in functional mode" shift "in scan shift"}
set file [open $sdc w]
puts $file "# $rule"
puts $file "# rsq_top_$mode.sdc"
puts $file "# Hand-off constraints of rsq_top [dict get $mode_names $mode]"
puts $file "# $rule"
puts $file ""
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $body
close $file

set file [open $slacks w]
puts $file [join [endpoint_slacks] \n]
close $file
