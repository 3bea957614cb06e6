# Drawing with KLayout's layout view

import klayout.db as db
import klayout.lay as lay

DBU = 0.001


class Canvas:
    """Shapes in microns on named layers, each with its own colours, saved as a PNG."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, pattern=0, width=0):
        """Add a layer drawn after the ones before it; pattern 0 is solid, 1 hollow."""
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, pattern, width))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def path(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(self, layer, words, x, y, size, upright=True, align="left"):
        rotation = db.DTrans.R0 if upright else db.DTrans.R90
        label = db.DText(words, db.DTrans(rotation, db.DVector(x, y)))
        label.size = size
        label.font = 2
        label.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[align]
        label.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(label)

    def save(self, path, area, width):
        x1, y1, x2, y2 = area
        height = round(width * (y2 - y1) / (x2 - x1))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, pattern, line in self.styles:
            style = lay.LayerPropertiesNode()
            style.source_layer_index = index
            style.source_cellview = 0
            style.fill_color = fill
            style.frame_color = frame
            style.dither_pattern = pattern
            style.width = line
            view.insert_layer(view.end_layers(), style)
        view.save_image_with_options(path, width, height, 0, 2, 0, db.DBox(x1, y1, x2, y2), False)
        return width, height
