"""Saves a picture of a layout built in memory, in the colours and order of its layers."""


def save_image(ui, layout, layers, path, width, height, frame, background):
    """ui is pya or klayout.lay. layers holds (index, fill, frame colour, hollow, line
    width) from the bottom up."""
    view = ui.LayoutView()
    view.set_config("background-color", "#%06x" % background)
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#e8e8e8")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    # The viewer draws the last layer of its list on top.
    for index, fill, frame_colour, hollow, line_width in reversed(layers):
        info = layout.get_info(index)
        node = ui.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = fill
        node.frame_color = frame_colour
        node.dither_pattern = 1 if hollow else 0
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.save_image_with_options(path, width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)


class Canvas:
    """A layout in memory to draw a picture on, with its layers listed from the top."""

    def __init__(self, ui, name):
        self.layout = ui.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(name)
        self.layers = []

    def add_layer(self, fill, frame_colour=None, hollow=False, line_width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, fill if frame_colour is None else frame_colour, hollow, line_width))
        return index
