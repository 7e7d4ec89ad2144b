# Timing view of one corner

# Load this corner's libraries alone. With several corners in one session the
# fast view takes the slow corner's clock-to-output and hides hold misses.
set corner $::env(IRX_HANDOFF_CORNER)
foreach library $::env(IRX_HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(IRX_HANDOFF_ODB)
read_sdc $::env(IRX_HANDOFF_SDC)

# Read the parasitics and keep the reader's warnings
sta::redirect_string_begin
read_spef $::env(IRX_HANDOFF_SPEF)
set messages [sta::redirect_string_end]
puts $messages

# Check that the parasitics belong to this layout. The SPEF may name nothing
# that the database lacks, and only the port nets, which join a bond pad to
# its pad cell on the pad's own pin shapes, may carry no wire.
set missing [regexp -all -line {^.*not found.*$} $messages]
if {$missing > 0} {
  puts "handoff: FAIL the SPEF names $missing objects that the database lacks"
  exit 1
}

# Find the drivers without parasitics off the port nets
set block [ord::get_db_block]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set section ""
set unannotated 0
set partial 0
set strays {}
set partial_drivers {}
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section none
    set unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set partial $count
  } elseif {[string trim $line] ne "" && $section eq "none"} {
    set name [string trim $line]
    set iterm [$block findITerm $name]
    if {[$block findBTerm $name] ne "NULL"} {
      continue
    }
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      continue
    }
    lappend strays $name
  } elseif {[string trim $line] ne "" && $section eq "partial"} {
    # The report lists each driver with its loads that lack parasitics
    set name [string trim $line]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
      lappend partial_drivers $name
    }
  } elseif {[string trim $line] ne "" && $section eq ""} {
    puts "handoff: FAIL unread line of the annotation report: $line"
    exit 1
  }
}
if {$section ne "partial"} {
  puts "handoff: FAIL the annotation report has no count of partly annotated drivers"
  exit 1
}
# A partly annotated driver is let pass only on a net of IRX_HANDOFF_SPLIT_NETS,
# the nets that the sign-off's extraction is known to give in pieces while
# their wires and pins join (the parasitics tool: rows of signoff/pending,
# each with its own geometric check); every other one fails
set split_nets [expr {[info exists ::env(IRX_HANDOFF_SPLIT_NETS)] ? $::env(IRX_HANDOFF_SPLIT_NETS) : ""}]
set accepted 0
foreach name $partial_drivers {
  set iterm [$block findITerm $name]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net ne "NULL" && [string map {\\ ""} [$net getName]] in $split_nets} {
    puts "handoff: $corner partly annotated driver $name on [$net getName], a net of IRX_HANDOFF_SPLIT_NETS"
    incr accepted
  } else {
    puts "handoff: $corner partly annotated driver $name, on no net of IRX_HANDOFF_SPLIT_NETS"
  }
}
if {[llength $partial_drivers] != $partial} {
  puts "handoff: FAIL the annotation report counts $partial partly annotated drivers and lists [llength $partial_drivers]"
  exit 1
}
set partial [expr {$partial - $accepted}]
puts "handoff: $corner parasitics: $unannotated drivers without parasitics, [llength $strays] of them off the port nets, $partial partly annotated off IRX_HANDOFF_SPLIT_NETS ($accepted on them)"
if {[llength $strays] > 0 || $partial > 0} {
  puts "handoff: FAIL the SPEF does not fit the database, first drivers without parasitics: [lrange $strays 0 4]"
  exit 1
}

# Log the flat slack that the view stands for
foreach delay {max min} {
  sta::redirect_string_begin
  report_worst_slack -$delay -digits 3
  puts "handoff: $corner flat [string trim [sta::redirect_string_end]] ns"
}

write_timing_model -library_name irx_top_$corner -cell_name irx_top $::env(IRX_HANDOFF_OUT)
puts "handoff: wrote $::env(IRX_HANDOFF_OUT)"
