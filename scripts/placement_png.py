# Layout picture from placement_dump.tcl's list (klayout -zz -r, with -rd dump=, out=, width=)
import klayout.db as db
import klayout.lay as lay

palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
           "#17becf", "#bcbd22", "#7f7f7f", "#aec7e8", "#ffbb78", "#98df8a", "#ff9896"]
fixed = {"logic": "#c8c8c8", "clock": "#000000", "macro": "#404040"}

# Units with under 1% of the instances are drawn as plain logic.
with open(dump) as listing:
    listing.readline()
    counts = {}
    for line in listing:
        group = line.split(maxsplit=1)[0]
        counts[group] = counts.get(group, 0) + 1
total = sum(counts.values())
small = {group for group, count in counts.items() if count < 0.01 * total and group not in ("macro", "clock")}

layout = db.Layout()
top = layout.create_cell("placement")
layers = {}
with open(dump) as listing:
    first = listing.readline().split()
    layout.dbu = 1.0 / int(first[5])
    outline = layout.layer(db.LayerInfo(0, 0, "die"))
    top.shapes(outline).insert(db.Box(*map(int, first[1:5])))
    for line in listing:
        group, *corners = line.split()
        group = "logic" if group in small else group
        if group not in layers:
            layers[group] = layout.layer(db.LayerInfo(len(layers) + 1, 0, group))
        top.shapes(layers[group]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
shown = view.cellview(index)
shown.cell = shown.layout().cell("placement")

units = sorted(name for name in layers if name not in fixed)
colours = {name: palette[number % len(palette)] for number, name in enumerate(units)} | fixed
for info in [db.LayerInfo(0, 0, "die")] + [layout.get_info(layers[name]) for name in ["macro", "logic", "clock"] + units if name in layers]:
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.name = info.name
    colour = int(colours.get(info.name, "#000000")[1:], 16)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if info.name == "macro" else 0
    if info.name == "die":
        props.dither_pattern = 1
        props.frame_color = 0x000000
        props.fill_color = 0xffffff
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
pixels = int(width) if "width" in globals() else 800
box = top.bbox()
view.save_image(out, pixels, max(100, int(pixels * box.height() / max(1, box.width()))))
print("units:", ", ".join(f"{name} {colours[name]}" for name in units))
print(f"wrote {out}")
