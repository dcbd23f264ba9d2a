# ----------------------------------------------------------------------------
# layout.py
# Database or DEF loading for the layout checks
# ----------------------------------------------------------------------------

import os

import odb

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
MEMORY_MASTERS = ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")


# A DEF is read over the kit's LEFs, so that the generated bad cases need no
# database of their own.
def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        lef_dir = os.path.join(PLATFORM_DIR, "lef")
        odb.read_lef(db, os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
        for tag in ("R", "L", "SL"):
            odb.read_lef(db, os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
        for master in MEMORY_MASTERS:
            odb.read_lef(db, os.path.join(lef_dir, f"{master}.lef"))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db, chip.getBlock()
