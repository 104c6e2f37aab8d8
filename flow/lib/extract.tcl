# Parasitics of a routed database, extracted in a session of its own

# The extraction rewrites the routed wires in memory (run S29), so a session
# that extracts writes no database: the ECO stages read its SPEF and keep
# the routes that they do not change. SOURCE_DB names the database and SPEF
# the file to write.
set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
source flow/lib/platform.tcl
source flow/lib/procs.tcl

# Extract the routed wires with the platform's rules, which serve every corner
set source $::env(SOURCE_DB)
if {![file exists $source]} {
  flow_fail "extract: no database at $source"
}
read_db $source
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $::env(SPEF)]
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF) from $source"
