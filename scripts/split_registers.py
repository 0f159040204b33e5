#!/usr/bin/env python3
"""Give a register that synthesis merged into its keep twin its own cell again.

The top's RTL has two registers on top_rst_early_n: top_rst_n, which resets
the top's units, and spoke_open (kept), which closes spoke_ready through the
ingest. Synthesis merges the unkept one into the kept one, so spoke_open also
drove the reset of every top unit, and placement put it at the centre of
those loads. In clean-10 it stood beside the tile manager, 174 um from the
ingest, and spoke_ready missed its output budget by 12.7 ps at SS.

This step edits the synthesized netlist of the top module: a register named
NAME$_DFF_P_ with the twin's D and clock, an inverter after its QN as the
twin has, and every connection to a submodule port PORT moved from the
twin's net to the new one. It fails where the twin, its D or any such
connection is missing, or where the name is taken.

Usage: split_registers.py NETLIST TOP TWIN_NET NAME PORT
"""
import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    path, top, twin, name, port = sys.argv[1:]
    text = open(path).read()
    start = re.search(r"^module %s\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit("split_registers: no module %s in %s" % (top, path))
    end = text.find("\nendmodule", start.end())
    body = text[start.start():end]

    if re.search(r"\b%s\b" % re.escape(name), body) or ("\\%s$_DFF_P_" % name) in body:
        sys.exit("split_registers: %s is in module %s already" % (name, top))

    # The twin: an inverter drives its net from the register's QN
    inverter = re.search(r"\n  (INV\w+) (\S+) \(\n    \.A\((\S+)\),\n    \.Y\(%s\)\n  \);" % re.escape(twin), body)
    if not inverter:
        sys.exit("split_registers: no inverter drives %s" % twin)
    inv_cell, _, qn = inverter.groups()
    register = re.search(r"\n  (DFF\w+) (\\\S+) +\(\n    \.CLK\((\S+)\),\n    \.D\((\S+)\),\n    \.QN\(%s\)\n  \);" % re.escape(qn), body)
    if not register:
        sys.exit("split_registers: no register drives %s" % qn)
    dff_cell, twin_name, clock, data = register.groups()

    connection = ".%s(%s)" % (port, twin)
    count = body.count(connection)
    if count == 0:
        sys.exit("split_registers: no %s connection to %s in %s" % (port, twin, top))
    body = body.replace(connection, ".%s(%s)" % (port, name))

    # Declare the new nets beside the twin's, ahead of their first use
    declaration = "\n  wire %s;\n" % twin
    if body.count(declaration) != 1:
        sys.exit("split_registers: no single declaration of %s in %s" % (twin, top))
    body = body.replace(declaration, declaration + "  wire %s;\n  wire %s_qn;\n" % (name, name))

    addition = (
        "\n  // Added by scripts/split_registers.py: %s apart from its twin %s\n"
        "  %s \\%s$_DFF_P_  (\n    .CLK(%s),\n    .D(%s),\n    .QN(%s_qn)\n  );\n"
        "  %s %s_inv (\n    .A(%s_qn),\n    .Y(%s)\n  );"
        % (name, twin_name, dff_cell, name, clock, data, name, inv_cell, name, name, name)
    )
    text = text[:start.start()] + body + addition + text[end:]
    open(path, "w").write(text)
    print("split_registers: %s$_DFF_P_ (%s, D %s) drives the %d %s connections that %s drove"
          % (name, dff_cell, data, count, port, twin_name))


if __name__ == "__main__":
    main()
