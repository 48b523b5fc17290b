read_db $::env(ODB)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Congestion per gcell and layer, as the GUI's heat map reads it from the global route in the
# database. The map keeps its old values until it is rebuilt.
foreach layer {All Metal2 Metal3 Metal4 Metal5} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $out_dir/congestion_[string tolower $layer].csv
}
