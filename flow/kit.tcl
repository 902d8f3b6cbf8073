# Kit files and level settings

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)

# Read a settings file of lines holding a name and its values
proc read_settings {path} {
  set result [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict set result [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $result
}

# Read the level's settings, then the grade's, whose values take precedence
set settings [dict create]
foreach path $::env(SETTINGS) {
  set settings [dict merge $settings [read_settings $path]]
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "setting $name is missing from $::env(SETTINGS)"
  }
  return [dict get $::settings $name]
}

proc vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

# List the Liberty files of one corner: logic in every flavour, flops in one
proc liberty_files {corner {with_blocks 1}} {
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt [setting logic_vt] {
    lappend files $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend files $dir/asap7sc7p5t_SEQ_[setting flop_vt]_${corner}_nldm_220123.lib
  if {[dict exists $::settings macros]} {
    foreach macro [setting macros] {
      lappend files $dir/$macro.lib
    }
  }
  if {$with_blocks && [dict exists $::settings blocks]} {
    foreach block [setting blocks] {
      lappend files $::env(BLOCKS_DIR)/$block/${block}_[string tolower $corner].lib
    }
  }
  return $files
}

# List the LEF files, technology first
proc lef_files {} {
  set dir $::platform_dir/lef
  set files [list $dir/asap7_tech_1x_201209.lef]
  foreach vt [lsort -unique [concat [setting logic_vt] [setting flop_vt]]] {
    lappend files $dir/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  if {[dict exists $::settings macros]} {
    foreach macro [setting macros] {
      lappend files $dir/$macro.lef
    }
  }
  if {[dict exists $::settings blocks]} {
    foreach block [setting blocks] {
      lappend files $::env(BLOCKS_DIR)/$block/$block.lef
    }
  }
  return $files
}

# Give the constraints the grade's period and port budgets
set ::env(CLOCK_PERIOD_PS) [setting period_ps]
foreach name {input_budget_ps output_budget_ps} {
  if {[dict exists $::settings $name]} {
    set ::env([string toupper $name]) [setting $name]
  }
}

proc flop_tag {} {
  return [vt_tag [setting flop_vt]]
}
