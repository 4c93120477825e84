# Netlist without an output port

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: remove_port.py NETLIST OUTPUT PORT")
        return 2
    source, output, port = sys.argv[1:]
    text = open(source).read()

    # Drop the port from the header of the first module
    start = text.index("module ")
    open_paren = text.index("(", start)
    close_paren = text.index(");", open_paren)
    names = [name.strip() for name in text[open_paren + 1:close_paren].split(",")]
    if port not in names:
        print(f"remove_port: {source} has no port {port}")
        return 1
    names.remove(port)
    text = text[:open_paren + 1] + ",\n    ".join(names) + text[close_paren:]

    # Keep its net as a wire, since cells still drive it
    pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
    text, count = re.subn(pattern, r"\1wire\2" + port + ";", text, count=1, flags=re.M)
    if count != 1:
        print(f"remove_port: no output declaration of {port} in {source}")
        return 1

    with open(output, "w") as out:
        out.write(text)
    print(f"remove_port: wrote {output} without the output {port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
