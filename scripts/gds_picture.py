# Picture of the routed GDS, with the kit's layer colours
# Run in KLayout: klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd lyp=FILE -rd png=FILE -rd width=PIXELS
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
pixels = int(width)
height = int(pixels * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, pixels, height)
print(f"wrote {png}, {pixels} x {height}")
