# Wire estimate against extraction on one routed database
# Every 37th signal net with two or more pins is read twice: with the global
# route's estimate on the database's guides, then with the extracted SPEF.
# For each it writes the wire capacitance (fF, max), the worst load slew
# and the largest driver-to-load wire delay (ps, SS) to OUT.grt and
# OUT.spef; rc_correlation.py compares them.
#   FX_BUILD=build/flow FX_LEVEL=frame_extrapolator FX_DATABASE=.../route.odb \
#   SPEF=.../route.spef [FX_RC_CORRELATION=1] OUT=/tmp/rc openroad -exit -no_init -threads 2 scripts/probes/rc_correlation.tcl
source scripts/probes/design.tcl
set block [ord::get_db_block]
set nets {}
set index 0
foreach net [$block getNets] {
  incr index
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} {
    continue
  }
  if {$index % 37 == 0} {
    lappend nets [$net getName]
  }
}
puts "rc correlation: [llength $nets] nets sampled"
proc dump {tag nets} {
  set out [open $::env(OUT).$tag w]
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "rc correlation: net $name not found"
    }
    sta::redirect_string_begin
    report_net -digits 4 $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance:\s*([-0-9.e]+)} $text -> cap]} {
      error "rc correlation: no wire capacitance for $name"
    }
    set driver_arrival ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver_arrival [get_property $pin arrival_max_rise]
    }
    set worst 0
    set wire_delay 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
      if {$driver_arrival ne ""} {
        set arrival [get_property $pin arrival_max_rise]
        if {[catch {expr {$arrival - $driver_arrival}} delay] == 0 && $delay < 1e6 && $delay > $wire_delay} {
          set wire_delay $delay
        }
      }
    }
    puts $out "$name $cap $worst $wire_delay"
  }
  close $out
}
estimate_parasitics -global_routing
dump grt $nets
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
dump spef $nets
