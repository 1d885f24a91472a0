# Hand-off view summary

# Read sizes, counts and fields
proc megabytes {path} {
  format "%.2f MB" [expr {[file size $path] / 1e6}]
}

proc count {pattern text} {
  regexp -all -line -- $pattern $text
}

proc field {pattern text} {
  if {[regexp -- $pattern $text -> value]} {
    return $value
  }
  return none
}

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

# Print one line for each view, and fail on a view that lacks its content
set failed 0
foreach path $argv {
  if {![file exists $path] || [file size $path] == 0} {
    puts "handoff: FAIL $path is missing or empty"
    set failed 1
    continue
  }
  set name [file tail $path]
  switch -glob -- $name {
    *.gds {
      set file [open $path rb]
      set header [read $file 4]
      close $file
      set problem [expr {[binary scan $header SS length record] != 2 || $record != 2 ? "no GDSII header record" : ""}]
      set line "[megabytes $path], GDSII"
    }
    *.lef {
      set text [read_text $path]
      set macro [field {MACRO (\S+)} $text]
      set size [field {SIZE ([\d.]+ BY [\d.]+)} $text]
      set signals [count {^\s+USE (SIGNAL|CLOCK)} $text]
      set supplies [count {^\s+USE (POWER|GROUND)} $text]
      set problem [expr {$size eq "none" || $signals == 0 || $supplies == 0 ? "no size, signal pins or supply pins" : ""}]
      set line "[megabytes $path], macro $macro [string map {BY x} $size] um, $signals signal pins, $supplies supply pins"
    }
    *.lib {
      set text [read_text $path]
      set library [field {library \((\S+)\)} $text]
      set voltage [field {nom_voltage : ([\d.]+)} $text]
      set temperature [field {nom_temperature : ([-\d.]+)} $text]
      set cells [count {^\s+cell ?\(} $text]
      set pins [count {^\s+pin ?\(} $text]
      set arcs [count {^\s+timing ?\(} $text]
      set problem [expr {$cells != 1 || $arcs == 0 ? "not one cell with timing arcs" : ""}]
      set line "[megabytes $path], library $library at $voltage V and $temperature C, $cells cell, $pins pins, $arcs timing arcs"
    }
    *.spef {
      set text [read_text $path]
      set design [field {\*DESIGN "?([^"\n]+)"?} $text]
      set nets [count {^\*D_NET } $text]
      set problem [expr {$nets == 0 ? "no nets" : ""}]
      set line "[megabytes $path], design $design, $nets nets"
    }
    *.v {
      set text [read_text $path]
      set modules [count {^module } $text]
      set instances [count {^\s+[A-Za-z_]\w*\s+\\?[^\s;(]+\s*\(} $text]
      set problem [expr {$modules == 0 || $instances == 0 ? "no module or no instances" : ""}]
      set line "[megabytes $path], $modules module, $instances instances"
    }
    *.sdc {
      set text [read_text $path]
      set clocks [count {^\s*create_(generated_)?clock } $text]
      set problem [expr {$clocks == 0 ? "no clock" : ""}]
      set line "[file size $path] bytes, $clocks clocks"
    }
    default {
      set problem "no summary for this kind of file"
      set line ""
    }
  }
  if {$problem ne ""} {
    puts "handoff: FAIL $path: $problem"
    set failed 1
  } else {
    puts "handoff: $path: $line"
  }
}
exit $failed
