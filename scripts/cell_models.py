#!/usr/bin/env python3

import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_reader import cell_models  # noqa: E402

if len(sys.argv) != 2:
    sys.exit("usage: cell_models.py FOLDER (writes the threshold copies there and prints every model file)")
folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
print("\n".join(cell_models(folder)))
