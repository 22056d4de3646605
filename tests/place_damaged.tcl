# Damages the placed design in memory and runs the placement checks on it; the run must end in an error.
source flow/open.tcl

set block [ord::get_db_block]
switch $::env(DAMAGE) {
  macro {
    # The second SRAM is moved onto the first.
    set sram_0 [$block findInst {g_sram[0].u_sram.u_macro}]
    set sram_1 [$block findInst {g_sram[1].u_sram.u_macro}]
    $sram_1 setPlacementStatus PLACED
    $sram_1 setOrigin {*}[$sram_0 getOrigin]
    $sram_1 setPlacementStatus FIRM
  }
  supply {
    # One standard cell loses its power pin's connection.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set iterm [$inst findITerm VDD]
      if {$iterm ne "NULL"} {
        $iterm disconnect
        break
      }
    }
  }
  constraints {
    # The damage is in the constraint file that the make target passes.
  }
}
source flow/place_checks.tcl
