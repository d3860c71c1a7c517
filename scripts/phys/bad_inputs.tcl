set kind $::env(PHYS_BAD_KIND)
read_db $::env(PHYS_SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

switch $kind {
  util {
    # Every other standard cell removed, which takes the partition far
    # below its utilization
    set index 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
      }
      if {[incr index] % 2 == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  slvt {
    # Every standard cell with an SLVT twin takes it
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
        continue
      }
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
    puts "Swapped $swapped cells to SLVT"
  }
  clock {
    # One register loses its clock
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL" && [regexp {DFF|SDF} [[$inst getMaster] getName]]} {
        puts "Disconnected [$inst getName]/CLK"
        $iterm disconnect
        break
      }
    }
  }
  default {
    error "unknown kind of bad input $kind"
  }
}
write_db $::env(PHYS_BAD_ODB)
