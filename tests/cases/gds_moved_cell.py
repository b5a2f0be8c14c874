import sys

import klayout.db as db

# The first scan flop in the base layout's top cell moves 10 um east, as a change that disturbed the
# placement would leave it.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for instance in top.each_inst():
    if instance.cell.name == "sg13g2_sdfrbpq_1":
        before = instance.dcplx_trans.disp
        instance.dcplx_trans = db.DCplxTrans(10.0, 0.0) * instance.dcplx_trans
        print(f"moved {instance.cell.name} at ({before.x:.2f}, {before.y:.2f}) um by 10 um east")
        break
else:
    sys.exit(f"FAIL: no sg13g2_sdfrbpq_1 in the top cell of {source}")
layout.write(target)
