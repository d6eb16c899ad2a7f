# Top settings
set slice_views $root/build/dpe_slice/views
set macro_lefs [list $platform/lef/fakeram7_256x34.lef $platform/lef/fakeram7_256x32.lef $slice_views/dpe_slice.lef]
set macro_libs [list $lib_dir/fakeram7_256x34.lib $lib_dir/fakeram7_256x32.lib $slice_views/dpe_slice_slow.lib]

set sdc_file $root/constraints/dpe_top.func.sdc

set top_signal_layer M7
set place_density 0.55
