source $::env(FLOW_SCRIPTS)/setup.tcl

# The GUI of this build cannot write images offscreen, so the picture is
# drawn by the KLayout module from a DEF of the placed database.
read_db 6_detail_place.odb
write_def 6_detail_place.def

set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(ASAP7_USE_VT) {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}
lappend lefs {*}$::env(ADDITIONAL_LEFS)

set die [[ord::get_db_block] getDieArea]
set width 800
set height [expr {round($width * double([$die dy]) / [$die dx])}]

set script [open image.py w]
puts $script "import klayout.db as db
import klayout.lay as lay
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = \[[join [lmap lef $lefs {string cat \" $lef \"}] ,]\]
options.lefdef_config.read_lef_with_def = False
view = lay.LayoutView()
view.load_layout('6_detail_place.def', options, True)
view.max_hier()
view.zoom_fit()
view.save_image('6_detail_place.png', $width, $height)"
close $script
exec $::env(PYTHON_EXE) image.py
file delete 6_detail_place.def
