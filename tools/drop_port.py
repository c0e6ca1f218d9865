"""Turn an output port of a flat netlist into a plain wire, for the equivalence check."""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    start = text.index("module ")
    opening = text.index("(", start)
    closing = text.index(");", opening)
    names = [name.strip() for name in text[opening + 1:closing].split(",")]
    if port not in names:
        sys.exit("%s is no port of %s" % (port, source))
    names.remove(port)
    header = text[:opening + 1] + ", ".join(names)
    body, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(port),
                          r"wire \g<1>%s;" % port, text[closing:], count=1)
    if count != 1:
        sys.exit("no output declaration of %s in %s" % (port, source))
    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
