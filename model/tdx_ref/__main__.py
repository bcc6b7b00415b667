# ==========================================================================
# __main__.py: command line of the reference model
# ==========================================================================

import argparse
import sys

from .cases import write_all
from .frames import build_frame, KIND_COH, KIND_CFG, KIND_OTHER
from .lcrc import lcrc, residue
from .walk import walk, flit_dws, tag_of


def hexwords(text):
    return [int(t, 16) for t in text]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tdx_ref", description="Silverside-TDX reference model")
    sub = parser.add_subparsers(dest="command", required=True)

    p = sub.add_parser("lcrc", help="LCRC of DWs given in hex, and the residue with it appended")
    p.add_argument("dws", nargs="+")

    p = sub.add_parser("frame", help="a frame in hex from a sequence number, kind and payload")
    p.add_argument("--seq", type=int, default=0)
    p.add_argument("--kind", choices=[KIND_COH, KIND_CFG, KIND_OTHER], default=KIND_COH)
    p.add_argument("payload", nargs="*")

    p = sub.add_parser("walk", help="messages of a coherence payload given in hex")
    p.add_argument("--enable", type=lambda s: int(s, 0), default=0x3F)
    p.add_argument("--port", type=int, default=0)
    p.add_argument("payload", nargs="+")

    p = sub.add_parser("cases", help="write the directed case files")
    p.add_argument("--out", default="tests/cases")

    args = parser.parse_args(argv)
    if args.command == "lcrc":
        dws = hexwords(args.dws)
        crc = lcrc(dws)
        print(f"{crc:08x}")
        print(f"residue {residue(dws + [crc]):08x}")
    elif args.command == "frame":
        frame = build_frame(args.seq, args.kind, hexwords(args.payload))
        print(" ".join(f"{d:08x}" for d in frame.dws))
    elif args.command == "walk":
        counts = {}
        for msg in walk(hexwords(args.payload), args.enable):
            n = counts.get(msg.agent, 0)
            line = f"agent {msg.agent} class {msg.cls} length {msg.length} {msg.disposition}"
            if msg.disposition == "deliver":
                line += f" tag {tag_of(n, msg, args.port):06x} flit " + " ".join(f"{d:08x}" for d in reversed(flit_dws(msg)))
                counts[msg.agent] = n + 1
            print(line)
    elif args.command == "cases":
        for path in write_all(args.out):
            print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
