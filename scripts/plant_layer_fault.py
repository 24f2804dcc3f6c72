#!/usr/bin/env python3
"""Write a copy of a GDS with one known change: a standard cell moved, or a metal shape added."""
import argparse
import re
import sys

import klayout.db as db

NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_")


def instance_name(instance):
    return instance.property(1) or ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", required=True, choices=["move", "metal"])
    parser.add_argument("--instance", help="instance to move; the first logic cell when not given")
    parser.add_argument("--shift", type=float, default=0.054, help="move in x, um (one placement site)")
    parser.add_argument("--layer", default="30/0", help="layer of the added shape (M3)")
    parser.add_argument("--box", default="0.5,0.5,0.572,1.5", help="added shape x1,y1,x2,y2 in um")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    # ONE CELL MOVED
    if args.fault == "move":
        chosen = None
        for instance in top.each_inst():
            name = instance_name(instance)
            if args.instance:
                if name == args.instance:
                    chosen = instance
                    break
            elif STANDARD_CELL.search(instance.cell.name) and not NOT_LOGIC.match(instance.cell.name) \
                    and not name.startswith("spare_"):
                chosen = instance
                break
        if chosen is None:
            sys.exit(f"{args.source}: no instance {args.instance or 'of a logic cell'}")
        before = chosen.dcplx_trans
        chosen.transform(db.DTrans(args.shift, 0.0))
        print(f"moved {instance_name(chosen)} ({chosen.cell.name}) from {before.disp} to {chosen.dcplx_trans.disp}")

    # ONE SHAPE ADDED
    # The box must touch nothing on its layer, because a box inside existing metal leaves the merged shapes as
    # they were.
    else:
        layer, datatype = (int(word) for word in args.layer.split("/"))
        index = layout.layer(layer, datatype)
        box = db.DBox(*(float(word) for word in args.box.split(",")))
        shapes = top.begin_shapes_rec_touching(index, box)
        if not shapes.at_end():
            sys.exit(f"{args.source}: layer {args.layer} already has shapes at {box}")
        top.shapes(index).insert(box)
        print(f"added {box} on {args.layer}")

    layout.write(args.target)


if __name__ == "__main__":
    main()
