# Tile insertion delay for the clock balancing
# The routed tile's slow-corner model gives the earliest and the latest
# clock arrival at its registers as the clock pin's min and max clock tree
# paths. A tile's clock pin counts with their middle.
set balance_macro_latency [dict create]
foreach name $hardened_blocks {
  set file [open $::env(FX_BUILD)/$name/${name}_slow.lib]
  set model [read $file]
  close $file
  set paths {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $model -> value]} {
      error "clock balance: no $kind clock tree path in the $name model"
    }
    lappend paths $value
  }
  dict set balance_macro_latency $name [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  puts [format "clock balance: %s clock tree paths %.1f to %.1f ps" $name {*}$paths]
}
