# usage: tclsh flow/platform.tcl TARGET [SOURCE]
# SOURCE defaults to the platform under FLOW_HOME. With TARGET and SOURCE the same folder, an
# installed kit loses the shape in place.

set shape fakeram_256x128
if {$argc > 1} {
  set source [file normalize [lindex $argv 1]]
} else {
  set source [file normalize $env(FLOW_HOME)/platforms/asap7]
}
set target [file normalize [lindex $argv 0]]
set staging $target.partial
set removed {}
set edited {}

proc read_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path wb]
  if {[string match *.gz $path]} {
    zlib push gzip $channel
  }
  puts -nonewline $channel $text
  close $channel
}

proc walk {directory} {
  set found {}
  foreach entry [lsort [glob -nocomplain -directory $directory *]] {
    if {[file isdirectory $entry]} {
      lappend found {*}[walk $entry]
    } else {
      lappend found $entry
    }
  }
  return $found
}

file delete -force $staging
file mkdir $staging

# copy, leaving out the shape's own views
foreach path [walk $source] {
  set relative [string range $path [string length $source]+1 end]
  if {[string match *$shape* [file tail $path]]} {
    lappend removed $relative
    continue
  }
  file mkdir [file dirname $staging/$relative]
  set text [read_text $path]
  if {[string first $shape $text] < 0} {
    file copy $path $staging/$relative
    continue
  }

  # a list or view that names the shape loses those lines; a binary can't be edited
  if {[string match *.gds* $path] || [string match *.oas* $path]} {
    puts stderr "platform: $relative contains $shape and cannot be edited"
    file delete -force $staging
    exit 1
  }
  set kept {}
  foreach line [split $text \n] {
    if {[string first $shape $line] < 0} {
      lappend kept $line
    }
  }
  write_text $staging/$relative [join $kept \n]
  lappend edited $relative
}

# the copy must not name the shape anywhere
foreach path [walk $staging] {
  if {[string match *$shape* $path] || [string first $shape [read_text $path]] >= 0} {
    puts stderr "platform: $path still names $shape"
    file delete -force $staging
    exit 1
  }
}

set manifest [open $staging/REMOVED w]
foreach relative $removed {
  puts $manifest "removed $relative"
}
foreach relative $edited {
  puts $manifest "edited $relative"
}
close $manifest

file delete -force $target
file rename $staging $target
puts "platform: [llength $removed] files removed, [llength $edited] edited, copy in $target"
