import klayout.db as db
import klayout.lay as lay


def new_layout(name, styles):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    layers = {style: layout.layer(number + 1, 0) for number, (style, _) in enumerate(styles)}
    return layout, top, layers


# the die outline is drawn as a frame, every other style filled
def save_picture(layout, name, styles, path, width, height):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().cell(name)
    for number, (style, colour) in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@1"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 1 if style == "die" else 0
        if style == "die":
            node.fill_color = 0xffffff
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(path, width, height)
