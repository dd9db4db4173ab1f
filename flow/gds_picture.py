# Picture of a GDS: klayout -zz -r flow/gds_picture.py -rd gds=IN.gds -rd image=OUT.png [-rd width=1200]
import klayout.lay as lay

width = int(globals().get("width", "1200"))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()

# metal layers only, so that the picture shows the routing and the macros
layout = view.cellview(0).layout()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    keep = info is not None and info.layer in (19, 20, 30, 40, 50, 60, 70, 80, 90) and info.datatype == 0
    layer.visible = keep

box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image, width, max(height, 100))
