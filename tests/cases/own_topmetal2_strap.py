# A supply strap drawn across the block on TopMetal2
# expect: TopMetal2.drawing

layer = layout.layer(134, 0)
box = top.bbox()
top.shapes(layer).insert(db.Path([db.Point(box.left, box.center().y), db.Point(box.right, box.center().y)], 4000))
