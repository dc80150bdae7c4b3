yosys -import
source flow/settings/synth.tcl

set design $env(DESIGN)
set build $env(BUILD)
set platform $env(PLATFORM)
set keep_units [expr {[info exists env(SYNTH_UNITS)] && $env(SYNTH_UNITS)}]

# slow corner libraries
proc corner_libraries {flavours} {
  global platform
  set found {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend found {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
    }
    lappend found {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_*.lib]
  }
  return $found
}
set libraries [corner_libraries $synth_flavours]
set flop_library [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $synth_map_flavours 0]VT_SS_nldm_*.lib]
set liberty_args {}
foreach library [corner_libraries $synth_map_flavours] {
  lappend liberty_args -liberty $library
}
set stat_args {}
foreach library $libraries {
  lappend stat_args -liberty $library
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libraries
set blackbox_args {}
foreach macro $macro_masters {
  read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/NLDM/$macro.lib
  lappend blackbox_args --blackboxed-module $macro
}

set hierarchy_args {}
if {$keep_units} {
  set hierarchy_args --keep-hierarchy
}
read_slang -j $env(THREADS) --top $design --ignore-assertions {*}$hierarchy_args {*}$blackbox_args {*}$env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# coarse synthesis, flat unless counting by unit: the steps of Yosys's synth script, written
# out so that registers keep their RTL names for the netlist-to-RTL comparison. Flops are kept
# while the coarse and fine steps run, so that opt_merge does not fold two equal registers into
# one (a Gray and a binary pointer's top bit, a select and its shifted copy) and lose a name;
# memory_dff does not fold address registers into read ports (-nordff), which memory_map would
# re-create as unnamed flops; memory_share does not widen ports (-nowiden). Resource sharing
# (share) is left out: its only merges were of the scheduler's slot decoders, where it gave a
# read-stage decoder the select of a write-stage one, which put the grant's pointer update ahead
# of the slot reads into a and b.
yosys proc
check
if {!$keep_units} {
  flatten
}
setattr -set keep 1 t:\$*dff* t:\$*dffe* t:\$dlatch*
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
opt
memory -nomap -nordff -nowiden
opt_clean
opt -fast -full
memory_map
opt -full
techmap
opt -fast
hierarchy -check
check
chformal -remove
delete t:\$print

# register names survive for equivalence; the keep on flops goes, and registers that drive
# nothing are removed
splitnets
yosys rename -wire t:*DFF*
opt -purge
setattr -unset keep t:*DFF*
opt_dff
opt_clean -purge

# flops, then logic mapped for delay
dfflibmap -liberty $flop_library {*}$dont_use_args
opt
setundef -zero
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load_ff"
close $channel
abc -script flow/abc.script {*}$liberty_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_buffer
tee -o $build/reports/synth_check.txt check
check -assert -mapped

# cells of each unit, its submodules included
if {$keep_units} {
  tee -q -o $build/reports/synth_hierarchy.txt stat -hierarchy -top $design {*}$stat_args
  set channel [open $build/reports/synth_hierarchy.txt r]
  set counts {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^=== (\S+) ===} $line -> module]} {
      continue
    }
    if {[info exists module] && [regexp {^\s*([0-9]+)\s+\S+\s+[0-9]+\s+\S+\s+cells$} $line -> count]} {
      dict set counts $module $count
      unset module
    }
  }
  close $channel
  set channel [open $build/reports/synth_units.txt w]
  foreach module [lsort [dict keys $counts]] {
    if {[regexp {^(rdma_clock_gate|rdma_sram_sp|rdma_sram_2clk|rdma_sync|rdma_reset_sync)\$} $module]} {
      continue
    }
    regsub {^[^$]*\$} $module {} instance
    puts $channel [format "%-40s %8d" $instance [dict get $counts $module]]
  }
  close $channel
  exit 0
}

tee -o $build/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
