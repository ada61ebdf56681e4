# Missing scan port case
read_db $::env(CASE_DB)

# Remove one scan output from the copy
set port [[ord::get_db_block] findBTerm "scan_out\[5\]"]
if {$port eq "NULL"} {
  error "case: $::env(CASE_DB) has no scan_out\[5\]"
}
odb::dbBTerm_destroy $port

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
puts "case: scan_out\[5\] removed in $::env(CASE_OUT)"
