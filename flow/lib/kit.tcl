source flow/$::env(DESIGN)/setup.tcl
file mkdir $kit_dir

# sram timing without the 40 ps input slew limit, which no driver meets at ss
foreach master $sram_masters {
  set source [lindex [glob $sram_dir/lib/${master}_TT_*.lib] 0]
  set in [open $source]
  set text [read $in]
  close $in
  regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text
  set out [open $kit_dir/$master.lib w]
  puts -nonewline $out $text
  close $out
}

# sram abstracts with a gate area on every input so that antenna repair sees them
foreach master $sram_masters {
  set in [open $sram_dir/lef/$master.lef]
  set text [read $in]
  close $in
  set result ""
  set pin ""
  foreach line [split $text \n] {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      append line "\n      ANTENNAGATEAREA 0.06 ;"
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    append result $line \n
  }
  set out [open $kit_dir/$master.lef w]
  puts -nonewline $out [string trimright $result \n]\n
  close $out
}

# Metal fill rules: the platform's, on met1 to met3 only. met4 is left to the chip, whose routes use every
# fourth track over the block and whose own fill sees them (the platform's met4 rules put 446,050 of
# 670,252 fill shapes within 0.45 um of a reserved track's centre, make fill-trial on the floorplan), and
# met5 carries only the supply straps.
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
dropped = [layer for layer in ("met4", "met5") if rules["layers"].pop(layer, None) is not None]
if dropped != ["met4", "met5"] or not rules["layers"]:
    sys.exit("fill rules: met4 or met5 missing in " + sys.argv[1])
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} $::env(FLOW_HOME)/platforms/sky130hd/fill.json $kit_dir/fill.json
