set platform_dir $::env(PLATFORM_DIR)

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x256 fakeregfile_128x64}
set macro_lefs {}
foreach macro $macro_masters {
  lappend macro_lefs $platform_dir/lef/$macro.lef
}

# slow corner, in the two threshold flavors that synthesis maps to
set liberty_files {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach macro $macro_masters {
  lappend liberty_files $platform_dir/lib/NLDM/$macro.lib
}
