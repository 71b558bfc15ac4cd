"""Copy a flat gate netlist, leaving out some output ports of its top module.

Used before equivalence: the scan outputs of a stitched netlist have no counterpart in the RTL.
"""
import re
import sys


def main():
    source, top, target = sys.argv[1:4]
    dropped = set(sys.argv[4:])
    text = open(source).read()
    if not dropped:
        open(target, "w").write(text)
        return
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"drop_ports: no module {top} in {source}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(");") + 2
    header, rest = body[:header_end], body[header_end:]

    def strip_port_list(match):
        names = [name.strip() for name in match.group(1).split(",")]
        kept = [name for name in names if name.split("[")[0].strip("\\ ") not in dropped]
        return "(" + ",\n    ".join(kept) + ");"

    header = re.sub(r"\((.*)\);", strip_port_list, header, flags=re.S)
    lines = []
    for line in rest.split(";"):
        declaration = re.match(r"\s*output\s+(\[[^\]]*\]\s*)?(\S+)\s*$", line)
        if declaration and declaration.group(2).lstrip("\\") in dropped:
            line = re.sub(r"\boutput\b", "wire", line)
        lines.append(line)
    open(target, "w").write(text[:start.start()] + header + ";".join(lines) + text[end:])


if __name__ == "__main__":
    main()
