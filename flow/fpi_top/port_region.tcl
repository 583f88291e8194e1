# stream port registers into their region
# Flops and clock gates keep their instance names through synthesis, so the port
# stages are found by name. The port buffers and the gates whose every load is a
# member join them, so that the data muxes stay beside their registers.
set block [ord::get_db_block]
set port_region [$block findRegion stream_ports]
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach prefix $port_register_prefixes {
    if {[string first $prefix $name] == 0} {
      dict set members $name $inst
    }
  }
}
set register_count [dict size $members]

proc port_region_absorb {members} {
  set added [dict create]
  dict for {name inst} $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set driver [$source getInst]
        set driver_name [$driver getName]
        if {[dict exists $members $driver_name] || [[$driver getMaster] isBlock] || [$driver isFixed]} {
          continue
        }
        if {[regexp {^(DFF|SDF|ICG|TIE)} [[$driver getMaster] getName]]} {
          continue
        }
        set inside 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
              set inside 0
            }
          }
        }
        if {$inside} {
          dict set added $driver_name $driver
        }
      }
    }
  }
  return $added
}

# port buffers: every instance on a stream port's net
foreach bterm [$block getBTerms] {
  if {![regexp {^(s_load_|s_dense_|m_result_)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      dict set members [$inst getName] $inst
    }
  }
}
for {set round 0} {$round < 2} {incr round} {
  set members [dict merge $members [port_region_absorb $members]]
}
if {$register_count == 0} {
  utl::error FLW 30 "no instance matches the stream port prefixes $port_register_prefixes"
}
dict for {name inst} $members {
  $port_region addInst $inst
}
puts "stream port region: $register_count registers and clock gates, [dict size $members] instances in all"
