# The simulator's activity file lists the nets of the flat netlist rather than cell pins, so each net's
# toggle count is set on every pin of the net, as transitions per core_clk period.
proc annotate {activity scope} {
  set file [open $activity]
  set lines [split [read $file] "\n"]
  close $file
  set path {}
  set inside 0
  set nets 0
  set missing 0
  foreach line $lines {
    if {[regexp {^\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\)} $line -> scale unit]} continue
    if {[regexp {^\(DURATION\s+([0-9]+)\)} $line -> duration]} continue
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> instance]} {
      if {$inside} break
      lappend path $instance
      set inside [expr {[join $path /] eq $scope}]
      continue
    }
    if {!$inside || ![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX [0-9]+\) \(TC ([0-9]+)\)\)} $line -> name low high toggles]} continue
    if {![info exists cycles]} {
      if {![info exists duration] || ![info exists unit]} {
        puts "MISS power: no time scale or duration ahead of the nets in $activity"
        exit 1
      }
      set seconds {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6}
      set cycles [expr {$duration * $scale * [dict get $seconds $unit] / ($::period * [dict get $seconds $::period_unit])}]
    }
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
      incr missing
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {$pins ne ""} {
      set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
      set_power_activity -pins $pins -activity [expr {$toggles / $cycles}] -duty $duty -clock core_clk
    }
    incr nets
  }
  if {$nets == 0} {
    puts "MISS power: no net of $activity under $scope is in the design"
    exit 1
  }
  puts [format "%s: %d nets annotated over %.0f core_clk cycles, %d names not in the design" $activity $nets \
          $cycles $missing]
}
