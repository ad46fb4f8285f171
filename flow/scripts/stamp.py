# Content stamp of a stage's inputs

import hashlib
import os
import sys

# usage: stamp.py STAMP ITEM...; an item is a file, or else a literal setting
stamp, items = sys.argv[1], sys.argv[2:]
digest = hashlib.sha256()
for item in items:
    digest.update(item.encode() + b"\0")
    if os.path.isfile(item):
        with open(item, "rb") as source:
            digest.update(hashlib.sha256(source.read()).digest())
    elif "=" not in item and "/" in item:
        sys.exit(f"stamp: input {item} is missing")
text = digest.hexdigest() + "\n"

# rewrite only on a change, so that make sees the content and not the date
old = open(stamp).read() if os.path.exists(stamp) else ""
if old != text:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as output:
        output.write(text)
    print(f"stamp: {stamp} changed")
