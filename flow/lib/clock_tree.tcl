# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# mostly on M5 at 19, which would inflate insertion delay and buffer count.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock net here and go
# onto the register tree once it is built (clock.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      lappend ::macro_clock_pins $iterm
      puts "Macro clock pin [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
      $iterm disconnect
    }
  }
}
