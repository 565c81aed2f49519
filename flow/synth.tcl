# Synthesis: the top-level units are mapped one by one, then flattened
yosys -import

set top     $::env(DESIGN)
set out     $::env(BUILD)
set reports $::env(REPORTS)

set libs $::env(SYNTH_LIBS)
set seq_lib [lsearch -inline $libs *_SEQ_*]
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib [concat $libs [list $::env(MACRO_LIB)]] {
  lappend liberty -liberty $lib
}

# Kit cells and the macro as black boxes
foreach lib [concat $libs [list $::env(MACRO_LIB)]] {
  read_liberty -lib -overwrite $lib
}

# Read and elaborate
read_slang {*}$::env(RTL_FILES) --keep-hierarchy --ignore-assertions --top $top -G LANES=$::env(LANES)
hierarchy -check -top $top

# Module of every instance path, for the floorplan and scan stages.
# read_slang names each elaborated module TYPE$TOP.PATH.
set paths {}
set hier [open $out/1_synth.hier w]
foreach line [split [tee -q -s result.string ls] "\n"] {
  if {[regexp "^\\s*(\[^\$ \]+)\\\$$top\\.(\\S+)\$" $line -> type path]} {
    dict set paths $path [string trim $line]
    puts $hier "$path $type"
  }
}
close $hier

# Units are the instances of the top module
set units {}
foreach cell [tee -q -s result.string select -list $top/c:*] {
  set name [string range $cell [string length $top/] end]
  if {[dict exists $paths $name]} {
    dict set units $name [dict get $paths $name]
  }
}
dict for {name module} $units {
  setattr -mod -set keep_hierarchy 1 $module
}

# Generic synthesis below the units
synth -top $top -flatten -noabc -extra-map $::env(ADDER_MAP)
opt_clean -purge

# Registers take the names of the wires they drive
yosys rename -wire

# Flops, then logic for delay at the clock period
dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge
setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
set script {}
if {$::env(ABC_SCRIPT) ne ""} {
  set script [list -script $::env(ABC_SCRIPT)]
}
abc {*}$script -D $::env(ABC_PERIOD_PS) -constr $out/abc.constr {*}$liberty {*}$dont_use

# One-bit nets, and one-bit ports on the units. The top keeps its buses, so
# that the netlists have the RTL's ports.
splitnets -ports A:keep_hierarchy
splitnets $top
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(BUF_CELL)

# insbuf creates its buffers in an order that changes from run to run, and
# their names follow that order. Named after the wires they drive, and with
# the design sorted before cells are numbered and written, the netlist
# repeats exactly.
yosys rename -wire t:[lindex $::env(BUF_CELL) 0]
sort

# Name every cell inside its unit, so that the unit's path survives the
# flattening as a prefix that the floorplan can find
yosys rename -enumerate

# Cell counts by unit, macros apart
set table [open $reports/synth_units.txt w]
puts $table [format "%-28s %-18s %8s %8s %8s %10s" instance module cells flops macros area_um2]
set total {0 0 0 0.0}
dict for {name module} $units {
  set stat [tee -q -s result.string stat {*}$liberty $module]
  regexp {(\d+)\s+\S+\s+cells} $stat -> cells
  regexp {Chip area for module[^:]*:\s*([0-9.]+)} $stat -> area
  set flops [llength [tee -q -s result.string select -list $module/t:DFF* $module/t:SDF* $module/t:ASYNC* %u]]
  set macros 0
  set macro_area 0.0
  regexp "(\\d+)\\s+(\\S+)\\s+$::env(MACRO)" $stat -> macros macro_area
  set cells [expr {$cells - $macros}]
  set area [expr {$area - $macro_area}]
  puts $table [format "%-28s %-18s %8d %8d %8d %10.1f" $name [lindex [split $module \$] 0] $cells $flops $macros $area]
  set total [lmap sum $total value [list $cells $flops $macros $area] {expr {$sum + $value}}]
}
puts $table [format "%-28s %-18s %8d %8d %8d %10.1f" "all units" "" {*}$total]
close $table

# One flat netlist
setattr -mod -unset keep_hierarchy *
flatten

# A unit's one-bit output wire would outrank the bit of the top's bus port
# that it drives, and the port would be written as an assign. So the other
# names of the output port bits are hidden, and the cleanup drops them.
yosys rename -hide $top/o:* %a
opt_clean -purge
check -assert -mapped

tee -o $reports/synth_stat.txt stat {*}$liberty
sort
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
