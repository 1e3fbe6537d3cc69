import glob
import hashlib
import os
import re
import sys
import tempfile

import odb


def stage_order(path):
    name = os.path.basename(path)
    number = re.match(r"(\d+)_", name)
    return (int(number.group(1)) if number else 1000, name)


def guide_digest(block):
    digest = hashlib.md5()
    count = 0
    for net in block.getNets():
        for guide in net.getGuides():
            box = guide.getBox()
            digest.update(f"{net.getName()} {guide.getLayer().getName()} {box.xMin()} {box.yMin()} "
                          f"{box.xMax()} {box.yMax()}\n".encode())
            count += 1
    return count, digest.hexdigest()[:12]


def digest_stage(path, scratch):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    wire_length = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            wire_length += wire.getLength()
    guides, guides_digest = guide_digest(block)
    def_file = os.path.join(scratch, "stage.def")
    if odb.write_def(block, def_file) != 1:
        sys.exit(f"stage_digest: DEF of {path} not written")
    with open(def_file, "rb") as handle:
        def_digest = hashlib.md5(handle.read()).hexdigest()[:12]
    os.remove(def_file)
    return (len(block.getInsts()), len(block.getNets()), wire_length / micron, guides, guides_digest, def_digest)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: stage_digest.py BUILD_DIR OUTPUT")
    stages = sorted(glob.glob(os.path.join(sys.argv[1], "[0-9]*_*.odb")), key=stage_order)
    if not stages:
        sys.exit(f"stage_digest: no stage database in {sys.argv[1]}")
    lines = [f"{'stage':<24} {'cells':>8} {'nets':>8} {'wire (um)':>12} {'guides':>8} {'guide md5':>12} {'DEF md5':>12}"]
    with tempfile.TemporaryDirectory() as scratch:
        for path in stages:
            cells, nets, wire, guides, guides_digest, def_digest = digest_stage(path, scratch)
            stage = os.path.basename(path)[:-len(".odb")]
            lines.append(f"{stage:<24} {cells:>8} {nets:>8} {wire:>12.1f} {guides:>8} {guides_digest:>12} {def_digest:>12}")
            print(lines[-1], flush=True)
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")


main()
