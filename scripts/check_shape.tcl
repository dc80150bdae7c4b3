# usage: SHAPE_CHECK="FILE ..." openroad -no_init -exit scripts/check_shape.tcl

set shape fakeram_256x128
set failures 0

if {![info exists env(SHAPE_CHECK)] || [llength $env(SHAPE_CHECK)] == 0} {
  puts "check_shape: FAIL, no file given"
  exit 1
}

foreach path $env(SHAPE_CHECK) {
  if {![file readable $path]} {
    puts "check_shape: FAIL, $path can't be read"
    incr failures
    continue
  }

  if {[string match *.odb $path]} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set count 0
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        if {[string match *$shape* [$master getName]]} {
          puts "check_shape: FAIL, $path has master [$master getName] in library [$lib getName]"
          incr failures
        }
      }
    }
    foreach inst [$block getInsts] {
      incr count
      if {[string match *$shape* [[$inst getMaster] getName]]} {
        puts "check_shape: FAIL, $path has instance [$inst getName] of [[$inst getMaster] getName]"
        incr failures
      }
    }
    odb::dbDatabase_destroy $db
    puts "check_shape: $path read, $count instances"
    continue
  }

  # a netlist names a master in its instance lines only
  set channel [open $path r]
  set count 0
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*[A-Za-z_\\]\S*\s+\S+\s*\(} $line]} {
      incr count
    }
    if {[string first $shape $line] >= 0} {
      puts "check_shape: FAIL, $path:$number: [string trim $line]"
      incr failures
    }
  }
  close $channel
  if {$count == 0} {
    puts "check_shape: FAIL, $path has no instance line"
    incr failures
  }
  puts "check_shape: $path read, $count instance lines"
}

if {$failures > 0} {
  puts "check_shape: FAIL, $failures findings"
  exit 1
}
puts "check_shape: PASS"
