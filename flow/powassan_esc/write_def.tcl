# Layout database to DEF

read_db $::env(DEF_ODB)
write_def $::env(DEF_FILE)
puts "DEF: $::env(DEF_FILE)"
