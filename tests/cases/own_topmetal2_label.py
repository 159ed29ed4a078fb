# A VDD label left on TopMetal2 text in a cell below the top
# expect: TopMetal2.text

layer = layout.layer(134, 25)
cell = layout.cell(next(iter(top.each_child_cell())))
cell.shapes(layer).insert(db.Text("VDD", db.Trans(db.Point(0, 0))))
