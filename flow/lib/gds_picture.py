# ============================================================================
# gds_picture.py
# Picture of a merged GDS, every level of the hierarchy shown
# ============================================================================
# klayout -b -r flow/lib/gds_picture.py -rd gds=FILE -rd out=PNG -rd width=PIXELS
# The power mesh on M7 to M9 (GDS layers 70 and up) is hidden, so that the
# lanes' and the strip's routing shows.
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source_layer >= 70:
        node.visible = False
        view.set_layer_properties(layers, node)
    layers.next()
bbox = view.cellview(0).layout().top_cell().dbbox()
pixels = int(width)
height = max(1, int(pixels * bbox.height() / bbox.width()))
view.zoom_box(bbox)
view.save_image(out, pixels, height)
