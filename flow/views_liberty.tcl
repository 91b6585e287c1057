# ----------------------------------------------------------------------------
# views_liberty.tcl : kit Liberty of one corner
# ----------------------------------------------------------------------------

set liberty_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                      SIMPLE 211120.lib.gz SEQ 220123.lib}

# The register file has a typical view only, which serves every corner.
# A sequential folder, where given, replaces the kit's SEQ files.
proc read_corner_liberty {corner {sequential_dir ""}} {
  global platform_dir vt_flavors macro_master liberty_releases
  set lib_dir $platform_dir/lib/NLDM
  foreach vt $vt_flavors {
    foreach {group release} $liberty_releases {
      set lib_file asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
      if {$group eq "SEQ" && $sequential_dir ne ""} {
        read_liberty $sequential_dir/$lib_file
      } else {
        read_liberty $lib_dir/$lib_file
      }
    }
  }
  read_liberty $lib_dir/$macro_master.lib
}
