yosys -import
source [file join [file dirname [info script]] setup.tcl]

set corner_libs [dict get $cell_libs ss]
set map_libs {}
set flop_libs {}
foreach lib $corner_libs {
  foreach vt $synth_vts {
    if {[string match *_${vt}_* [file tail $lib]]} {
      lappend map_libs -liberty $lib
      if {[string match *SEQ_* [file tail $lib]]} {
        lappend flop_libs -liberty $lib
      }
    }
  }
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# kit cells and srams stay black boxes
foreach lib [concat $corner_libs $sram_libs] {
  read_liberty -lib -overwrite $lib
}

set slang_args [list -D SYNTHESIS --ignore-assertions --top $top_module]
foreach partition $partitions {
  lappend slang_args --blackboxed-module $partition
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $top_module

# generic synthesis, the level flattened
synth -top $top_module -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire
opt -purge

# flops, then logic
dfflibmap {*}$flop_libs {*}$dont_use_args
opt
setundef -zero

# abc times each gate driven by a small buffer and loaded by four of them
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
abc -D $synth_period_ps -constr $constraints {*}$map_libs {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y

tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib $corner_libs {
  lappend stat_libs -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# OpenROAD's netlist reader stops at parameters on a black box. The partitions
# are instantiated with their defaults, so the parameters are dropped.
if {[llength $partitions] > 0} {
  set handle [open $build_dir/1_synth.v]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set partition ""
  foreach line $lines {
    if {[regexp {^  (\S+) #\($} $line -> name] && $name in $partitions} {
      set partition $name
    } elseif {$partition eq ""} {
      lappend kept $line
    } elseif {[regexp {^  \) (\S+) \($} $line -> instance]} {
      lappend kept "  $partition $instance ("
      set partition ""
    }
  }
  set handle [open $build_dir/1_synth.v w]
  puts -nonewline $handle [join $kept \n]
  close $handle
}
