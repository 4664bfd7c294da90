# Outline, macro places and signal pins of a placed DEF, in its own units

proc def_section {text name} {
  set start [regexp -inline -indices -lineanchor "^$name \\d+ ;" $text]
  set end [string first "END $name" $text]
  if {![llength $start] || $end < 0} {
    error "DEF has no $name section"
  }
  return [string range $text [expr {[lindex $start 0 1] + 1}] [expr {$end - 1}]]
}

proc read_def_sections {file} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set db [ord::get_db]

  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units] ||
      ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
    error "$file has no units or die area"
  }

  set macros [dict create]
  foreach statement [split [def_section $text COMPONENTS] ";"] {
    if {![regexp {^\s*- (\S+) (\S+) } $statement -> name master_name]} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || ![$master isBlock]} continue
    if {![regexp {\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> x y orientation]} {
      error "macro $name in $file is not placed"
    }
    dict set macros $name [list $x $y $orientation]
  }

  set pins [dict create]
  foreach statement [split [def_section $text PINS] ";"] {
    if {![regexp {^\s*- (\S+) } $statement -> name]} continue
    if {[regexp {\+ SPECIAL|\+ USE (POWER|GROUND)} $statement]} continue
    set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement]
    if {[llength $shapes] != 6 ||
        ![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) N\M} $statement -> x y]} {
      error "pin $name in $file is not one upright shape"
    }
    dict set pins $name [concat [lrange $shapes 1 5] $x $y]
  }

  return [dict create units $units die [list $x0 $y0 $x1 $y1] macros $macros pins $pins]
}
