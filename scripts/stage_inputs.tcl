# Stage inputs
#
# Prints what a stage script reads, for its content stamp:
#   file PATH            a script it sources, or a file that a settings value names
#   setting NAME VALUE   a settings value, with backslashes and newlines escaped
#   dynamic PATH         a script that reaches variables by computed names, so every setting counts
#   procedure NAME ARGS BODY   a procedure that kit.tcl or a settings file defines
#
# The scripts it sources are followed through their static source lines. A
# settings file (flow/settings_*.tcl) is evaluated with kit.tcl rather than
# hashed whole, and only the variables whose names occur as words in the
# stage's other scripts are printed, comments included, so an edit to a
# setting that a stage never names leaves its stamp alone. A settings value
# that names a file, such as the partition's abstract, adds that file; one
# that names no file yet counts by its text alone.
#
# Any source line whose path cannot be resolved here is an error, as is a
# missing file, so a stamp never rests on part of its inputs. So is a path
# built on a settings value that names a folder, such as the partition's
# abstract folder: a file read by such a name is no setting's value, and its
# content would escape the stamp, so the settings name each such file. The
# kit's folders are the exception, since the stamp names the kit by its path.
#
# usage: tclsh scripts/stage_inputs.tcl SCRIPT...
# Needs LEVEL, BUILD_DIR, FLOW_HOME and KIT_DIR in the environment, as make exports them.

# Variables of kit.tcl that stages source by name
set known_paths {kit_rc kit_tracks}

# Folders of the kit, which the stamp names by the kit's path
set kit_folders {kit_dir kit_lib_dir kit_run_dir}

# Stop with a message
proc fail {message} {
  puts stderr "stage_inputs: $message"
  exit 1
}

# Read a whole file
proc read_text {path} {
  if {![file isfile $path]} {
    fail "no file $path"
  }
  set input [open $path]
  set text [read $input]
  close $input
  return $text
}

# Tell a settings file by its name
proc settings_file {path} {
  return [string match settings_*.tcl [file tail $path]]
}

# Evaluate kit.tcl and settings in a session of their own
set definitions [interp create]
set baseline_globals [$definitions eval {info globals}]
set baseline_procs [$definitions eval {info procs}]
set evaluated {}

# Evaluate one file once
proc evaluate {path} {
  global definitions evaluated
  if {$path in $evaluated} {
    return
  }
  if {[catch {$definitions eval [list source $path]} message]} {
    fail "$path does not evaluate: $message"
  }
  lappend evaluated $path
}

# Resolve one source argument
# Only literal paths, the environment's variables and the kit's named script
# variables resolve; anything else computed is refused.
proc resolve {argument script number} {
  global known_paths definitions
  if {[string first \[ $argument] >= 0 || [string first \{ $argument] >= 0} {
    fail "$script:$number: cannot resolve the computed path $argument"
  }
  if {[regexp {^\$(\w+)$} $argument -> name]} {
    if {$name ni $known_paths} {
      fail "$script:$number: cannot resolve the variable path $argument"
    }
    evaluate flow/kit.tcl
    return [$definitions eval [list set ::$name]]
  }
  set path $argument
  foreach {match name} [regexp -all -inline {\$::env\((\w+)\)} $argument] {
    if {![info exists ::env($name)]} {
      fail "$script:$number: $name is not set in the environment for $argument"
    }
    set path [string map [list $match $::env($name)] $path]
  }
  if {[string first \$ $path] >= 0} {
    fail "$script:$number: cannot resolve the variable path $argument"
  }
  return $path
}

# Follow the source lines of one script
proc follow {script} {
  global closure
  if {$script in $closure} {
    return
  }
  lappend closure $script
  set number 0
  foreach line [split [read_text $script] \n] {
    incr number
    if {[regexp {^\s*#} $line]} {
      continue
    }
    foreach {match argument} [regexp -all -inline {(?:^|[;\[\{])\s*source\s+(\S+)} $line] {
      set argument [string trimright $argument "\];\}"]
      set path [resolve $argument $script $number]
      if {![file isfile $path]} {
        fail "$script:$number: no file $path"
      }
      if {[settings_file $path]} {
        read_text $path
        lappend closure $path
        evaluate flow/kit.tcl
        evaluate $path
      } else {
        if {[file tail $path] eq "kit.tcl"} {
          evaluate $path
        }
        follow $path
      }
    }
  }
}

if {$argc == 0} {
  fail "usage: tclsh scripts/stage_inputs.tcl SCRIPT..."
}

# Collect the closure
set closure {}
foreach script $argv {
  follow $script
}

# Settings that name a folder
set folders {}
foreach name [$definitions eval {info globals}] {
  if {$name in $baseline_globals || $name in $kit_folders || [$definitions eval [list array exists ::$name]]} {
    continue
  }
  set value [$definitions eval [list set ::$name]]
  if {[string match *_dir $name] || ([string first / $value] >= 0 && [file isdirectory $value])} {
    lappend folders $name
  }
}

# Refuse paths built on a settings folder
foreach path $closure {
  if {[settings_file $path]} {
    continue
  }
  set number 0
  foreach line [split [read_text $path] \n] {
    incr number
    if {[regexp {^\s*#} $line]} {
      continue
    }
    foreach {match name} [regexp -all -inline {\$(?:::)?\{?(\w+)} $line] {
      if {$name in $folders} {
        fail "$path:$number: builds a path on the folder setting $name; name each file it reads in a setting"
      }
    }
  }
}

# Words of the scripts other than the settings
set words [dict create]
foreach path $closure {
  if {![settings_file $path]} {
    foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [read_text $path]] {
      dict set words $word 1
    }
  }
}

# Dynamic variable access
# A variable reached through a name built at run time ([set $name], upvar,
# global $name and the like) has no word of its own, so a script that does
# this is taken to name every setting.
set dynamic_pattern {(?:^|[;\[\{])\s*(?:set\s+[^\s;\]]*\$|global\s+[^;\]]*\$|(?:upvar|uplevel|subst|eval|namespace\s+eval)\M)|info\s+(?:vars|globals|exists\s+[^\s;\]]*\$)|\$::\{}
set dynamic {}
foreach path $closure {
  if {![settings_file $path] && [regexp -line $dynamic_pattern [read_text $path]]} {
    lappend dynamic $path
  }
}

# Scripts, in the order they are sourced
set files {}
foreach path $closure {
  if {![settings_file $path]} {
    lappend files $path
  }
}

# Settings the stage names
# An array is printed sorted by key, so its order of creation does not count.
set settings {}
foreach name [lsort [$definitions eval {info globals}]] {
  if {$name in $baseline_globals || (![dict exists $words $name] && ![llength $dynamic])} {
    continue
  }
  if {[$definitions eval [list array exists ::$name]]} {
    set value [lsort -stride 2 -index 0 [$definitions eval [list array get ::$name]]]
  } else {
    set value [$definitions eval [list set ::$name]]
  }
  lappend settings $name $value
  # Add the files a value names
  if {[string is list $value]} {
    foreach element $value {
      if {[string first / $element] >= 0 && [file isfile $element] && $element ni $files} {
        lappend files $element
      }
    }
  }
}

# Print the inputs
proc escape {text} {
  return [string map [list \\ \\\\ \n \\n] $text]
}
foreach path $files {
  puts "file $path"
}
foreach path $dynamic {
  puts "dynamic $path"
}
foreach {name value} $settings {
  puts "setting $name [escape $value]"
}
foreach name [lsort [$definitions eval {info procs}]] {
  if {$name ni $baseline_procs} {
    set arguments [$definitions eval [list info args $name]]
    set body [$definitions eval [list info body $name]]
    puts "procedure $name [escape [list $arguments $body]]"
  }
}
