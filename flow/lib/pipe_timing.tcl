# Partition timing helpers

set ::register_hold_margin 0.03

# Hand back the macros' functional and BIST clock pins
proc macro_clock_pins {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK
    }
  }
  return [get_pins $names]
}

# Ask 0.1 ns of hold into the macros while repairs judge hold
# Repairs aim at the registers' margin of 0.03 ns everywhere, so the macros'
# clock pins carry 0.07 ns of hold uncertainty beyond the constraints' 0.05 ns
# until the margin is taken off again.
proc add_macro_hold_margin {} {
  set_clock_uncertainty -hold 0.12 [macro_clock_pins]
}

proc remove_macro_hold_margin {} {
  unset_clock_uncertainty -hold [macro_clock_pins]
}
