# The clock ports stay undriven in the views. write_timing_model counts a clock port's driving
# cell into every arc (25 ps on this kit), and in the chip the clock tree drives these pins.
proc read_view_constraints {mode} {
  rename ::set_driving_cell ::set_port_driving_cell
  proc ::set_driving_cell {args} {
    set kept {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni {clk_core clk_ilk clk_cfg}} {
        lappend kept $port
      }
    }
    set_port_driving_cell {*}[lrange $args 0 end-1] $kept
  }
  set failed [catch {read_constraints constraints/$mode.sdc} message]
  rename ::set_driving_cell {}
  rename ::set_port_driving_cell ::set_driving_cell
  if {$failed} {
    error $message
  }
}
