# Deliberate test bug: gives one placed instance of a DEF another master.
import fnmatch
import os
import re
import sys

def_file, instance_pattern, master = sys.argv[1:4]
with open(def_file) as handle:
    text = handle.read()

component = re.compile(r"^(\s*- )(\S+) (\S+)( .*;)$", re.M)
components = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", components)
found = [match for match in component.finditer(text, components, end)
         if fnmatch.fnmatchcase(match.group(2), instance_pattern)]
if len(found) != 1:
    sys.exit(f"resize_cell: {len(found)} instances match {instance_pattern}")
match = found[0]
text = text[:match.start()] + f"{match.group(1)}{match.group(2)} {master}{match.group(4)}" + text[match.end():]

with open(def_file + ".tmp", "w") as handle:
    handle.write(text)
os.replace(def_file + ".tmp", def_file)
print(f"resize_cell: {match.group(2)} from {match.group(3)} to {master}")
