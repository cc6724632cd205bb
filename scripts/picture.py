import klayout.db as kdb
import klayout.lay as lay

HOLLOW = 1
SOLID = 0


# boxes and labels in microns, drawn by KLayout's layout view
class Picture:

    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, dither=SOLID, line_width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, dither, line_width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.cell.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    def region(self, layer, region):
        self.cell.shapes(layer).insert(region)

    def text(self, layer, string, x, y, align="left"):
        label = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
        label.halign = {"left": kdb.HAlign.HAlignLeft, "centre": kdb.HAlign.HAlignCenter,
                        "right": kdb.HAlign.HAlignRight}[align]
        label.valign = kdb.VAlign.VAlignCenter
        self.cell.shapes(layer).insert(label)

    def save(self, path, window, width_px):
        view = lay.LayoutView()
        for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "true",
                           "text-color": "#000000", "text-font": "0", "apply-text-trans": "false",
                           "default-text-size": "1", "markers-visible": "false"}.items():
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.active_cellview().cell = self.cell

        # the first layer of the list is drawn on top, so the list is built in reverse
        view.clear_layers()
        for index, fill, frame, dither, line_width in self.styles:
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = line_width
            view.insert_layer(view.begin_layers(), properties)

        view.max_hier()
        view.zoom_box(window)
        height_px = round(width_px * window.height() / window.width())
        view.save_image(path, width_px, height_px)
        return width_px, height_px
