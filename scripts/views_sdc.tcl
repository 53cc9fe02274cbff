foreach library $::env(VIEWS_LIBERTY_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# The mode comes from SIGNOFF_MODE in the environment, and the tree is built, as sign-off reads it.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_MODE_SDC)
