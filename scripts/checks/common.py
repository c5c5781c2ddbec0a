"""Arguments, database loading and the verdict line shared by the layout checks."""
import argparse
import os
import sys
from pathlib import Path

LEVELS = ("lane_tile", "frame_extrapolator")
FILL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
FILL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def fail(name, message):
    print(f"FAIL {name}: {message}")
    sys.stdout.flush()
    sys.exit(1)


def parser(description):
    arguments = argparse.ArgumentParser(description=description)
    arguments.add_argument("level", choices=LEVELS)
    arguments.add_argument("database", nargs="?", help="default: the level's final.odb")
    return arguments


def database_path(level, database):
    if database:
        return Path(database)
    return Path(os.environ.get("FX_BUILD", "build/flow")) / level / "final.odb"


def load_block(name, path):
    import odb

    if not path.is_file():
        fail(name, f"{path} does not exist")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, str(path))
    except Exception as error:
        fail(name, f"{path} could not be read ({error})")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(name, f"{path} holds no design")
    return chip.getBlock()


def is_filler(master):
    """Taps, end caps, fill and decap cells."""
    kind = master.getType()
    return kind.startswith(FILL_TYPES) or master.getName().startswith(FILL_PREFIXES)


def verdict(name, passed, line):
    print(("PASS " if passed else "FAIL ") + f"{name}: {line}")
    sys.stdout.flush()
    sys.exit(0 if passed else 1)
