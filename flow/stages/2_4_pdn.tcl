# Power grid, from the level's own script
source [file join [file dirname [info script]] load.tcl]
load_stage

source $flow_pdn_tcl

# Every cell must reach both supplies
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Error: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr open
    }
  }
}
if {$open} { exit 1 }

report_stage
save_stage
