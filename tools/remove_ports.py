#!/usr/bin/env python3
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
module = re.search(r'module\s+(\w+)\s*\((.*?)\);', text, re.S)
if module is None:
    sys.exit(f'no module header in {source}')

names = [name.strip() for name in module.group(2).split(',')]
for port in ports:
    if port not in names:
        sys.exit(f'port {port} not in the header of {module.group(1)}')
kept = [name for name in names if name not in ports]
header = f'module {module.group(1)} (' + ',\n    '.join(kept) + ');'
text = text[:module.start()] + header + text[module.end():]

for port in ports:
    declaration = re.compile(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', re.M)
    text, count = declaration.subn(r'\1wire\2' + port + ';', text)
    if count != 1:
        sys.exit(f'port {port}: {count} output declarations')

open(target, 'w').write(text)
