"""Move one pin of the placed partition to the south edge and expect check_floorplan.py to fail on it."""

import os
import subprocess
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit"] + sys.argv)

placed, bad = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, placed)
block = database.getChip().getBlock()
die = block.getDieArea()

# same shape, dropped from the north edge to the south edge
pin = block.findBTerm("pix_in_valid").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
height = box.yMax() - box.yMin()
odb.dbBox_destroy(box)
odb.dbBox_create(pin, layer, box.xMin(), die.yMin(), box.xMax(), die.yMin() + height)
odb.write_db(database, bad)

here = os.path.dirname(os.path.abspath(__file__))
result = subprocess.run([sys.executable if "openroad" not in sys.executable else "python3",
                         os.path.join(here, "..", "scripts", "check_floorplan.py"), "ltm_pipe", bad],
                        capture_output=True, text=True)
print(result.stdout)
if result.returncode == 0 or "pin pix_in_valid is not on the north edge" not in result.stdout:
    sys.exit("check_floorplan.py passed a pin on the south edge")
print("check_floorplan.py failed on the moved pin, as it must")
