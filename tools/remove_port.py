#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_port.py : turn a top-level netlist port into a wire
# ----------------------------------------------------------------------------
import re
import sys

name = sys.argv[1]
text = sys.stdin.read()

# Header of the first module, up to its closing parenthesis
start = text.index("module ")
end = text.index(");", start)
header = text[start:end]
ports = re.sub(r"\b%s\b\s*,?" % re.escape(name), "", header, count=1)
ports = re.sub(r",\s*$", "", ports)
if ports == header:
    sys.exit("remove_port: %s is not a port of the first module" % name)

# Declaration: either in the header (ANSI style) or in the body
body = text[end:]
declaration = re.compile(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^]]*\])?\s*)%s\s*;" % re.escape(name))
if declaration.search(body):
    body = declaration.sub(r"wire\1%s;" % name, body, count=1)
    text = text[:start] + ports + body
else:
    ansi = re.compile(r"\boutput\b(\s*(?:wire\s*|logic\s*)?(?:\[[^]]*\])?\s*)%s\b" % re.escape(name))
    match = ansi.search(header)
    if not match:
        sys.exit("remove_port: no output declaration of %s" % name)
    width = match.group(1).replace("logic", "").replace("wire", "").strip()
    header = ansi.sub("", header, count=1)
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*$", "", header)
    body = ");\n  wire %s %s;" % (width, name) + body[2:]
    text = text[:start] + header + body

sys.stdout.write(text)
