import pya

# Variables from the command line: def_file, lyt, out, cells
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.macro_layout_files = cells.split()
# Always the GDS views: by default the SRAM kept its LEF abstract, which LVS found to differ from its GDS.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# LEF macros that kept only their abstract have no layout in the given files
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(missing[:10]))

# PIN SHAPES
# The top's pins are written as datatype 16 alone; a copy on the drawing datatype 20 makes them metal.
for layer in (68, 69, 70, 71, 72):
    pin = layout.find_layer(layer, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer, 20)
    top.shapes(drawing).insert(top.shapes(pin))

layout.write(out)
print("stream: %s with %d cells" % (out, layout.cells()))
