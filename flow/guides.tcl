# Routing guides of the final layout

read_db $::env(FINAL_DIR)/$::env(DESIGN_TOP).odb
set guides 0
foreach net [[ord::get_db_block] getNets] {
  incr guides [llength [$net getGuides]]
}
if {$guides == 0} {
  error "guides: FAIL, the final database holds no routing guides"
}
write_guides $::env(GUIDES_FILE)
puts "guides: $guides guide boxes written to $::env(GUIDES_FILE)"
