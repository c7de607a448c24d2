import argparse
import re
import sys
from pathlib import Path

# OpenSTA's read_vcd annotates a pin only from a variable in the scope of its
# instance, never from the net that it is on. The copy traces the ports of
# every cell and none of the kit cells' internal wires. The project's flop and
# latch templates keep their one state wire in the trace.
FLAVOUR = r"\w+_ASAP7_75t_(?:R|L|SL)\b"
CELL_START = re.compile(r"^(?=[ \t]*(?:module\s+" + FLAVOUR + r"|`NETSIM_\w+\(" + FLAVOUR + r"))", re.M)
PORT_DECLARATIONS = re.compile(r"(\bmodule\s+" + FLAVOUR + r"[^;]*;(?:\s*(?:input|output)\b[^;]*;)+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="cell models written by cell_library.py")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.cells).read_text()
    if not text.startswith("// verilator tracing_off"):
        sys.exit(f"trace_ports: {args.cells} does not begin with tracing off")
    text, cells = CELL_START.subn("/*verilator tracing_on*/\n", text)
    text, closed = PORT_DECLARATIONS.subn(lambda m: m.group(1) + "\n/*verilator tracing_off*/", text)
    if cells == 0:
        sys.exit(f"trace_ports: no cell model in {args.cells}")
    Path(args.out).write_text(text)
    print(f"trace_ports: {cells} cell models traced at their ports, {closed} of them with internal signals left out, in {args.out}")


if __name__ == "__main__":
    main()
