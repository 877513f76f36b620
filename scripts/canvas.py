"""A picture drawn with KLayout: one layout cell with a layer for each kind of shape, shown on a white view."""

import klayout.db as kdb
import klayout.lay as klay


class Canvas:
    def __init__(self, name, micron):
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / micron
        self.top = self.layout.create_cell(name)
        self.layers = {}
        self.view = None

    def shapes(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
        return self.top.shapes(self.layers[key])

    def label(self, words, x, y, size, halign=kdb.HAlign.HAlignLeft, valign=kdb.VAlign.VAlignCenter, upright=False):
        turn = kdb.Trans.R90 if upright else kdb.Trans.R0
        text = kdb.Text(words, kdb.Trans(turn, kdb.Vector(round(x), round(y))))
        text.size = round(size)
        text.font = 2
        text.halign = halign
        text.valign = valign
        self.shapes("text").insert(text)

    def show(self, key, fill, frame, width=1):
        """Draw a layer over those shown before it. A key that has no shapes is passed over."""
        if key not in self.layers:
            return
        # the view is opened once every shape is in
        if self.view is None:
            self.view = klay.LayoutView()
            self.view.show_layout(self.layout, False)
            self.view.set_config("background-color", "#ffffff")
            self.view.set_config("grid-visible", "false")
            self.view.set_config("text-font", "2")
            self.view.max_hier()
            self.view.clear_layers()
        properties = klay.LayerPropertiesNode()
        properties.source = f"{self.layout.get_info(self.layers[key]).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = width
        self.view.insert_layer(self.view.end_layers(), properties)

    def save(self, png, window, width):
        """Write the window (a DBox in um) as a PNG of the given width, its height in proportion."""
        height = round(width * window.height() / window.width())
        self.view.save_image_with_options(str(png), width, height, 0, 1, 0, window, False)
