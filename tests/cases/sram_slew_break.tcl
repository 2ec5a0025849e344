# ---------------------------------------------------------------------------
# sram_slew_break.tcl : one SRAM address pin left on no net
# ---------------------------------------------------------------------------

read_db $::env(SRAM_SLEW_GOOD_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    set iterm [$inst findITerm {addr0[4]}]

    # The flow marks the pin drivers' nets dont_touch.
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    puts "sram_slew_break: addr0\[4\] of [$inst getName] disconnected"
    break
  }
}

write_db $::env(SRAM_SLEW_BROKEN_ODB)
