# Outline

# Die in um from the layout settings (SOB_DIE_WIDTH, SOB_DIE_HEIGHT), frozen at RTL freeze; the core is inset by
# eight rows on every side
set die_width $::env(SOB_DIE_WIDTH)
set die_height $::env(SOB_DIE_HEIGHT)
set core_inset 2.16

# Hand the outline to the floorplan step
set core_east [expr {$die_width - $core_inset}]
set core_north [expr {$die_height - $core_inset}]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$core_inset $core_inset $core_east $core_north"
puts "Outline: die $die_width x $die_height um, core inset $core_inset um"
