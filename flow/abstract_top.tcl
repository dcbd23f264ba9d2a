# ----------------------------------------------------------------------------
# abstract_top.tcl
# Top LEF abstract and timing views for the chip
# ----------------------------------------------------------------------------

# The top has a second clock port, and clk_axi must enter its views without
# a driving cell for the same reason as clk. This filter sits beneath the
# one for clk in abstract.tcl, which renames it in turn.
rename set_driving_cell set_driving_cell_on_inputs
proc set_driving_cell {args} {
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk_axi"} {
      lappend kept $port
    }
  }
  set_driving_cell_on_inputs {*}[lrange $args 0 end-1] $kept
}

source [file dirname [info script]]/abstract.tcl
