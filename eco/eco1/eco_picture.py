import sys

import klayout.db as db
import klayout.lay as lay

base_path, eco_path, image_path, lyp_path = sys.argv[1:5]

# wiring layers (layer, datatype) of the kit's map
layers = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
          "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0)}

base = db.Layout()
base.read(base_path)
eco = db.Layout()
eco.read(eco_path)

# shapes that differ between the two layouts
changed = db.Layout()
changed.dbu = eco.dbu
top = changed.create_cell(eco.top_cell().name)
box = db.Box()
counts = []
for name, (number, datatype) in layers.items():
    info = db.LayerInfo(number, datatype)
    before = db.Region(base.top_cell().begin_shapes_rec(base.layer(info)))
    after = db.Region(eco.top_cell().begin_shapes_rec(eco.layer(info)))
    added = after - before
    removed = before - after
    top.shapes(changed.layer(info)).insert(added)
    top.shapes(changed.layer(db.LayerInfo(number, 99))).insert(removed)
    counts.append(f"{name} +{added.count()} -{removed.count()}")
    box += added.bbox() + removed.bbox()
print("eco picture: " + ", ".join(counts))
if box.empty():
    sys.exit("eco picture: the layouts do not differ")

# removed shapes are drawn on datatype 99 of their layer
view = lay.LayoutView()
view.show_layout(changed, False)
view.load_layer_props(lyp_path)
view.add_missing_layers()
margin = max(box.width(), box.height()) // 10
view.zoom_box((box.enlarged(margin, margin)).to_dtype(changed.dbu))
view.max_hier()
view.save_image(image_path, 1200, 1200)
print(f"eco picture: changed region {box.to_dtype(changed.dbu)} um")
