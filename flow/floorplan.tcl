# Outline

# Die and core in um, frozen at RTL freeze; the routed area of the full pass
# gives 53% with 2% growth on a core 1.1% smaller
set die_width 310.0
set die_height 196.0
set core_inset 2.16

# Hand the outline to the floorplan step
set core_east [expr {$die_width - $core_inset}]
set core_north [expr {$die_height - $core_inset}]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$core_inset $core_inset $core_east $core_north"
puts "Outline: die $die_width x $die_height um, core inset $core_inset um"
