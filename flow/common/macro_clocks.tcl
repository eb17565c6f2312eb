# Macro clock pins off the tree

# Take the memories' clock pins off their nets before the tree is built.
# Left on, the tree builder gives the memories a tree of their own that
# is not balanced with the registers. The clock tree hook hangs each pin
# on the register tree again.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CLOCK_DETACH_MACROS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![sta::is_clock $pin]} {
      continue
    }
    lappend ::macro_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
}
utl::info FLW 991 "[expr {[llength $::macro_clock_pins] / 2}] macro clock pins taken off the clock nets"
