source flow/common.tcl
source flow/route_settings.tcl
set ::clock_tree_built 1

set stage final
if {[info exists ::env(HOLD_STAGE)]} { set stage $::env(HOLD_STAGE) }
set corners {SS FF}
load_corner_stage $results/$stage.odb $corners
read_parasitics $results/$stage.spef
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [regexp {^(hold\d+|eco_hold_\d+)$} [$inst getName]]
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+(\[\d+\])?)} [string map {\\ {}} $name] -> unit]} { return $unit }
  return top
}

# sinks past a chain of hold buffers
proc chain_sinks {inst} {
  set sinks {}
  set stack [list $inst]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[is_hold_buffer $next]} {
          lappend stack $next
        } else {
          lappend sinks [list [$next getName] [[$load getMTerm] getName] [[$next getMaster] getType]]
        }
      }
      foreach bterm [$net getBTerms] { lappend sinks [list [$bterm getName] port OUTPUT] }
    }
  }
  return $sinks
}

# driver ahead of a chain of hold buffers
proc chain_source {inst} {
  set current $inst
  while 1 {
    set source ""
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] { return [list [$bterm getName] port] }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { set source $driver }
      }
    }
    if {$source eq ""} { return {none none} }
    set next [$source getInst]
    if {![is_hold_buffer $next]} {
      # a port buffer stands for its port
      if {[string match port_buf_* [$next getName]]} {
        foreach iterm [$next getITerms] {
          if {[$iterm isInputSignal]} {
            foreach bterm [[$iterm getNet] getBTerms] { return [list [$bterm getName] port] }
          }
        }
      }
      return [list [$next getName] [[$source getMTerm] getName]]
    }
    set current $next
  }
}

proc sink_class {source sink} {
  lassign $source source_name source_pin
  lassign $sink name pin type
  if {$pin eq "port"} { return "port output" }
  if {$source_pin eq "port"} { return "port input" }
  if {$pin eq "SI"} { return "scan shift" }
  if {[regexp {u_ring\.(u_sync|update_reg)} $name] || [regexp {u_ring\.(u_sync|update_reg)} $source_name]} {
    return "ring crossing"
  }
  if {$type eq "BLOCK"} { return "memory input [unit_of $name]" }
  return "functional [unit_of $name]"
}

# hold slack of every end with little to spare, at each corner
foreach corner $corners {
  set scene [string tolower $corner]
  foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max 60 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set end_slack $scene [string map {\\ {}} [get_full_name [$end pin]]] [get_property $end slack]
  }
}
proc end_slack {scene name} {
  global end_slack
  set name [string map {\\ {}} $name]
  if {[dict exists $end_slack $scene $name]} { return [dict get $end_slack $scene $name] }
  return 60.0
}

set out [open $reports/hold_buffers_$stage.csv w]
puts $out "buffer,master,class,source,sink,slack_ss_ps,slack_ff_ps,binding"
set counts [dict create]
set binding_counts [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set source [chain_source $inst]
  set worst ""
  set best_sink ""
  foreach sink [chain_sinks $inst] {
    lassign $sink name pin type
    set full [expr {$pin eq "port" ? $name : "$name/$pin"}]
    set slack_ss [end_slack ss $full]
    if {$worst eq "" || $slack_ss < [lindex $worst 0]} {
      set worst [list $slack_ss [end_slack ff $full]]
      set best_sink $sink
    }
  }
  if {$best_sink eq ""} {
    set class "no sink"
    lassign {0 0} slack_ss slack_ff
  } else {
    set class [sink_class $source $best_sink]
    lassign $worst slack_ss slack_ff
  }
  set binding [expr {$slack_ss <= $slack_ff ? "SS" : "FF"}]
  dict incr counts $class
  dict incr binding_counts "$class,$binding"
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] $class \
    "[lindex $source 0]/[lindex $source 1]" "[lindex $best_sink 0]/[lindex $best_sink 1]" \
    [format %.1f $slack_ss] [format %.1f $slack_ff] $binding] ,]
}
close $out

set summary [open $reports/hold_buffers_$stage.rpt w]
puts $summary [format "%-36s %7s %7s %7s" class buffers SS FF]
set total 0
foreach class [lsort [dict keys $counts]] {
  set count [dict get $counts $class]
  incr total $count
  set ss [expr {[dict exists $binding_counts "$class,SS"] ? [dict get $binding_counts "$class,SS"] : 0}]
  set ff [expr {[dict exists $binding_counts "$class,FF"] ? [dict get $binding_counts "$class,FF"] : 0}]
  puts $summary [format "%-36s %7d %7d %7d" $class $count $ss $ff]
}
puts $summary [format "%-36s %7d" total $total]
close $summary
puts [read [open $reports/hold_buffers_$stage.rpt]]
