# TECHNOLOGY, CELLS AND MACROS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach partition $partition_masters {
  read_lef build/$partition/views/$partition.lef
}
