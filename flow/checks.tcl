# A warning while the SDC is read means a name that matches nothing, so it stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(?:WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages problem]} {
    utl::error FLW 1 "constraints: $problem"
  }
}

# An endpoint bounded only by a set_max_delay from an asynchronous input is
# listed by check_setup but is timed, so it is accepted.
proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  set listing [regexp -inline {unconstrained endpoints?\.\n((?:  [^\n]*\n?)*)} $messages]
  set unconstrained {}
  foreach name [split [string trim [lindex $listing 1]] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set bounded 0
    foreach path_end [find_timing_paths -to $pin -path_delay max] {
      if {[$path_end is_path_delay]} {
        set bounded 1
      }
    }
    if {!$bounded} {
      lappend unconstrained $name
    }
  }
  if {[llength $unconstrained] > 0} {
    utl::error FLW 2 "constraints: [llength $unconstrained] unconstrained endpoints, [lindex $unconstrained 0] the first"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      utl::error FLW 3 "macro $name is not fixed in place"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 4 "macro $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 5 "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "check: [llength $macros] macros fixed inside the core without overlap"
}

proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    utl::error FLW 6 "$unconnected supply pins unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
  puts "check: every supply pin connected, grid checked"
}
