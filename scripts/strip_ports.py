#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py IN.v OUT.v PORT [PORT ...]")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    for port in ports:
        internal = port + "_internal"
        text, count = re.subn(r"(?<!\.)\b%s\b" % re.escape(port), internal, text)
        if count == 0:
            sys.exit("strip_ports: no port %s in %s" % (port, source))
        text, count = re.subn(r"output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(internal),
                              lambda match: "wire%s %s;" % (match.group(1) or "", internal), text)
        if count != 1:
            sys.exit("strip_ports: no output declaration of %s" % port)

        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if internal not in names:
            sys.exit("strip_ports: %s is not in the module header" % port)
        names.remove(internal)
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
