# readers shared by the layout target checks

proc stop {message} {
  puts stderr "[file rootname [file tail $::argv0]]: $message"
  exit 1
}

proc open_file {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return [open $path]
}

# components of a def as {name master x y orientation} and rows as {site x y columns rows step_x step_y},
# with its design, die and database units
proc read_def {path} {
  set channel [open_file $path]
  set components {}
  set row_list {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^DESIGN (\S+) ;} $line -> design]} {
      dict set def design $design
    } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      dict set def units $units
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      dict set def die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line \
        -> site x y columns rows step_x step_y]} {
      lappend row_list [list $site $x $y $columns $rows $step_x $step_y]
    } elseif {[regexp {^COMPONENTS \d+} $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line \
        -> name master x y orientation]} {
      lappend components [list $name $master $x $y $orientation]
    } elseif {$inside && [regexp {^\s*- } $line]} {
      stop "$path: unplaced or unparsed component: $line"
    }
  }
  close $channel
  if {![dict exists $def design] || ![dict exists $def units] || ![dict exists $def die]
      || [llength $components] == 0} {
    stop "$path: no design, units, die or components"
  }
  dict set def components $components
  dict set def rows $row_list
  return $def
}

# sizes of lef macros and sites in um
proc read_lef_sizes {paths} {
  set sizes {}
  foreach path $paths {
    set channel [open_file $path]
    set name ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*(?:MACRO|SITE) (\S+)} $line -> name]} {
      } elseif {$name ne "" && [regexp {^\s*SIZE ([\d.]+) BY ([\d.]+)} $line -> width height]} {
        dict set sizes $name [list $width $height]
        set name ""
      }
    }
    close $channel
  }
  return $sizes
}

# physical-only cells, which no design count includes
proc physical_only {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} $master]
}
