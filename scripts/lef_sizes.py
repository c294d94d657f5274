"""Sizes of the cells and macros in LEF files."""

from pathlib import Path


def lef_sizes(folder, pattern="*.lef"):
    """Width and height in um of every MACRO in the folder's LEF files, by name."""
    sizes = {}
    for lef in Path(folder).glob(pattern):
        macro = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes
