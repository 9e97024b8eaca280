#!/usr/bin/env tclsh
# Late kit update: writes a modified copy of the installed ASAP7 platform.
# Usage: tclsh eco/kit_update.tcl SOURCE_PLATFORM_DIR OUTPUT_DIR

if {[llength $argv] != 2} {
  puts stderr "usage: kit_update.tcl SOURCE_PLATFORM_DIR OUTPUT_DIR"
  exit 2
}
lassign $argv source_dir out_dir

# Banned cells
set vt_suffixes {R L SL}
set banned {}
foreach vt $vt_suffixes {
  foreach base {BUFx2 HB1xp67 INVxp33} {
    lappend banned ${base}_ASAP7_75t_$vt
  }
}
set banned_patterns [list {SDFH*_ASAP7_75t_SL} {SDFL*_ASAP7_75t_SL}]

# Capacitance scale by routing layer
set cap_scale [dict create M2 1.12 M3 1.12 M4 1.12 M5 1.12 M6 1.08 M7 1.08]

proc is_banned {cell} {
  global banned banned_patterns
  if {[lsearch -exact $banned $cell] >= 0} {
    return 1
  }
  foreach pattern $banned_patterns {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

proc read_text {path} {
  if {[string match *.gz $path]} {
    set channel [open "|gzip -dc $path" r]
  } else {
    set channel [open $path r]
  }
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Fresh copy of the platform
file delete -force $out_dir
file mkdir [file dirname $out_dir]
file copy $source_dir $out_dir

# Liberty: drop the banned cells' groups, so that any use of them fails to link.
# Files are written uncompressed under the same base name.
set removed_total 0
foreach lib_path [glob -directory $out_dir/lib/NLDM *.lib *.lib.gz] {
  set text [read_text $lib_path]
  if {![regexp {cell\s*\(\s*(BUFx2|HB1xp67|INVxp33|SDF[HL]x[0-9]+)_ASAP7_75t_} $text]} {
    continue
  }
  set kept {}
  set skipping 0
  set depth 0
  set removed {}
  foreach line [split $text \n] {
    if {!$skipping && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      if {[is_banned $cell]} {
        set skipping 1
        set depth 0
        lappend removed $cell
      }
    }
    if {$skipping} {
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth <= 0 && [regexp {\}} $line]} {
        set skipping 0
      }
      continue
    }
    lappend kept $line
  }
  if {$skipping} {
    puts stderr "kit_update: unbalanced cell group in $lib_path"
    exit 1
  }
  if {[llength $removed] > 0} {
    set new_path [regsub {\.gz$} $lib_path {}]
    file delete $lib_path
    write_text $new_path [join $kept \n]
    puts "liberty [file tail $new_path]: removed [join $removed { }]"
    incr removed_total [llength $removed]
  }
}
# Three cells in each of nine buffer libraries, eight in each of three SLVT sequential ones
if {$removed_total != 51} {
  puts stderr "kit_update: expected 51 banned cell groups, removed $removed_total"
  exit 1
}

# Flow configuration: compressed names that were rewritten, and the ban
set config [read_text $out_dir/config.mk]
foreach lib_path [glob -directory $out_dir/lib/NLDM *.lib] {
  set base [file tail $lib_path]
  set config [string map [list $base.gz $base] $config]
}
append config "\n# Late kit update\nexport DONT_USE_CELLS += BUFx2_ASAP7_75t_* HB1xp67_ASAP7_75t_* INVxp33_ASAP7_75t_* SDFH*_ASAP7_75t_SL SDFL*_ASAP7_75t_SL\n"
write_text $out_dir/config.mk $config

# Layer RC for the flow's estimates
set rc_lines {}
foreach line [split [read_text $out_dir/setRC.tcl] \n] {
  if {[regexp {^(set_layer_rc -layer (M[0-9]+) -resistance \S+ -capacitance )(\S+)(.*)$} $line -> head layer cap tail]} {
    if {[dict exists $cap_scale $layer]} {
      set new_cap [format %.5E [expr {$cap * [dict get $cap_scale $layer]}]]
      puts "setRC $layer: capacitance $cap -> $new_cap"
      set line "$head$new_cap$tail"
    }
  } elseif {[regexp {^(set_wire_rc -(signal|clock) -resistance \S+ -capacitance )(\S+)(.*)$} $line -> head kind cap tail]} {
    # The average wire estimate is scaled like the lower layers, which carry most of it.
    set new_cap [format %.5E [expr {$cap * 1.12}]]
    puts "setRC wire $kind: capacitance $cap -> $new_cap"
    set line "$head$new_cap$tail"
  }
  lappend rc_lines $line
}
write_text $out_dir/setRC.tcl [join $rc_lines \n]

# Extraction rules: coupling and fringe columns of every capacitance table.
# Rows are "distance coupling fringe resistance"; resistance tables are left alone.
set rule_lines {}
set metal_scale 1.0
set in_res 0
set in_dist 0
set samples {}
foreach line [split [read_text $out_dir/rcx_patterns.rules] \n] {
  if {[regexp {^Metal ([0-9]+) (\S+)} $line -> metal kind]} {
    set layer M$metal
    set metal_scale [expr {[dict exists $cap_scale $layer] ? [dict get $cap_scale $layer] : 1.0}]
    set in_res [expr {$kind eq "RESOVER"}]
  }
  if {[string match "DIST count*" $line]} {
    set in_dist 1
  } elseif {[string match "END DIST*" $line]} {
    set in_dist 0
  } elseif {$in_dist && !$in_res && $metal_scale != 1.0 && [llength $line] == 4} {
    lassign $line distance coupling fringe resistance
    set new_coupling [format %g [expr {$coupling * $metal_scale}]]
    set new_fringe [format %g [expr {$fringe * $metal_scale}]]
    if {![dict exists $samples $metal_scale]} {
      dict set samples $metal_scale "$line -> $distance $new_coupling $new_fringe $resistance"
    }
    set line "$distance $new_coupling $new_fringe $resistance"
  }
  lappend rule_lines $line
}
write_text $out_dir/rcx_patterns.rules [join $rule_lines \n]
dict for {scale sample} $samples {
  puts "rcx x$scale: $sample"
}
puts "kit_update: wrote $out_dir"
