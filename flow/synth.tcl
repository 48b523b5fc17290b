yosys -import

set top $::env(DESIGN)
set out_dir $::env(STAGE_DIR)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty -lib $lib
}

set dont_use_args {}
foreach cell [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE)] {
  lappend dont_use_args -dont_use $cell
}

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}

# RTL
foreach file $::env(RTL_FILES) {
  read_verilog -defer $file
}
hierarchy -check -top $top

# Every pad stays, including the scan inputs that drive nothing until the chains are stitched
setattr -set keep 1 {t:sg13g2_IOPad*}

# Units keep their boundary until the statistics are taken. A unit with parameters is named
# $paramod\unit\..., and a backslash in a selection escapes, so it is matched with a "?" there.
array set unit_modules {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
  set base $module
  regexp {^\$paramod\\([^\\]+)\\} $module -> base
  if {[lsearch $::env(SYNTH_UNITS) $base] >= 0} {
    lappend unit_modules($base) [string map {\\ ?} $module]
  }
}
foreach {unit patterns} [array get unit_modules] {
  foreach pattern $patterns {
    setattr -mod -set keep_hierarchy 1 $pattern
  }
}

synth -top $top -flatten -run :fine
synth -top $top -run fine:check -noabc

# FLOPS
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}
opt_clean

dfflibmap -liberty [lindex $::env(LIB_FILES) 0] {*}$dont_use_args
opt

# LOGIC
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr

setundef -zero
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args -D $::env(ABC_CLOCK_PS) -constr $out_dir/abc.constr
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
opt_clean -purge

# Statistics by unit, before the units are flattened
tee -o $out_dir/stat_units.txt stat {*}$liberty_args

set report [open $out_dir/cells_by_unit.rst w]
puts $report "Cells by unit"
puts $report "============="
puts $report ""
puts $report "Standard cells of each unit after mapping at the slow corner, before the units"
puts $report "are flattened. The buffers are ABC's, which the floorplan stage removes before"
puts $report "the core is sized."
puts $report ""
puts $report ".. list-table::"
puts $report "   :header-rows: 1"
puts $report ""
puts $report "   * - unit"
puts $report "     - cells"
puts $report "     - buffers"
puts $report "     - flops"
puts $report "     - area (um2)"
set total_cells 0
set total_buffers 0
set total_flops 0
set total_area 0.0
set unit_modules($top) $top
foreach unit [concat $::env(SYNTH_UNITS) $top] {
  if {![info exists unit_modules($unit)]} {
    continue
  }
  set selection {}
  foreach pattern $unit_modules($unit) {
    lappend selection =$pattern/t:sg13g2_* =$pattern/t:sg13g2_IOPad* %d
  }
  if {[llength $unit_modules($unit)] > 1} {
    error "$unit has more than one module; its statistics would need adding up"
  }
  # Standard cells only, without SRAMs and pads
  set text [tee -q -s result.string stat -json {*}$liberty_args {*}$selection]
  if {![regexp {"num_cells":\s*(\d+)} $text -> cells] || ![regexp {"area":\s*([0-9.eE+-]+)} $text -> area]} {
    error "cannot read the statistics of $unit"
  }
  set buffers 0
  set flops 0
  foreach {- type count} [regexp -all -inline {"(sg13g2_\w+)":\s*(\d+)} $text] {
    if {[string match sg13g2_buf_* $type]} {
      incr buffers $count
    }
    if {[string match sg13g2_*df* $type]} {
      incr flops $count
    }
  }
  set label $unit
  if {$unit eq $top} {
    set label "glue at the top"
  }
  puts $report "   * - $label"
  puts $report "     - $cells"
  puts $report "     - $buffers"
  puts $report "     - $flops"
  puts $report "     - [format %.0f $area]"
  incr total_cells $cells
  incr total_buffers $buffers
  incr total_flops $flops
  set total_area [expr {$total_area + $area}]
}
puts $report "   * - total"
puts $report "     - $total_cells"
puts $report "     - $total_buffers"
puts $report "     - $total_flops"
puts $report "     - [format %.0f $total_area]"
close $report

setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
check -assert -mapped
tee -o $out_dir/stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
