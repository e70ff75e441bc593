source $::env(FLOW_SCRIPTS)/setup.tcl

# Drawn by the KLayout module from the GDS, M2 to M6 in the platform's colours
read_db 11_final.odb
set die [[ord::get_db_block] getDieArea]
set width 700
set height [expr {round($width * double([$die dy]) / [$die dx])}]

set script [open final_image.py w]
puts $script "import klayout.lay as lay
view = lay.LayoutView()
view.load_layout('11_final.gds', True)
view.load_layer_props('$platform_dir/KLayout/asap7.lyp')
shown = \[(20, 0), (30, 0), (40, 0), (50, 0), (60, 0)\]
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    props.visible = (props.source_layer, props.source_datatype) in shown
    view.set_layer_properties(layer, props)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image('11_final.png', $width, $height)"
close $script
exec $::env(PYTHON_EXE) final_image.py
file delete final_image.py
