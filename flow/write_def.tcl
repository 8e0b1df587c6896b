# Placed design as DEF

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
puts "write_def: $::env(LAYOUT_ODB) to $::env(LAYOUT_DEF)"
