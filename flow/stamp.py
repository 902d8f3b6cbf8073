# Stage input stamp

import hashlib
import sys

# Hash the names and contents of the inputs; a name that begins with = is a
# value, not a file
stamp, inputs = sys.argv[1], sys.argv[2:]
digest = hashlib.sha256()
for item in inputs:
    digest.update(item.encode() + b"\0")
    if not item.startswith("="):
        with open(item, "rb") as handle:
            digest.update(handle.read())
value = digest.hexdigest() + "\n"

# Touch the stamp only when the hash changes, so that make reruns a stage on a
# change of content and never on a change of date alone
try:
    with open(stamp) as handle:
        unchanged = handle.read() == value
except FileNotFoundError:
    unchanged = False
if not unchanged:
    with open(stamp, "w") as handle:
        handle.write(value)
