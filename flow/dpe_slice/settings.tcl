# Slice settings
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]
set macro_libs [list $lib_dir/fakeregfile_64x64.lib]

set sdc_file $root/constraints/dpe_slice.func.sdc

set top_signal_layer M6
set place_density 0.60
