#!/usr/bin/env python3
"""Turn an output port of a flat netlist into an internal wire."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
head, sep, body = text.partition(");")
head = re.sub(r"\\?\b%s\b(\s*,)?" % re.escape(port), "", head, count=1)
head = re.sub(r",\s*$", "", head.rstrip()) + "\n"
body = re.sub(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"wire\1%s;" % port, body, count=1)
sys.stdout.write(head + sep + body)
