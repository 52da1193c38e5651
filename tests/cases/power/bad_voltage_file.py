# Copy of one level's IR result whose voltage files are damaged, for seeing the worst-instance
# search and the drop map fail. "empty" keeps only the header line of each file, "missing"
# names files that do not exist, and "swapped" gives each rail the other rail's file.
import json
import os
import sys

source, target, fault = sys.argv[1], sys.argv[2], sys.argv[3]
result = json.load(open(source))
os.makedirs(target, exist_ok=True)
stem = os.path.join(os.path.abspath(target), os.path.splitext(os.path.basename(source))[0])
files = {net: rail["voltage_file"] for net, rail in result["rails"].items()}
for net, rail in result["rails"].items():
    if fault == "empty":
        rail["voltage_file"] = f"{stem}_{net}.volts"
        with open(files[net]) as original, open(rail["voltage_file"], "w") as copy:
            copy.write(original.readline())
    elif fault == "missing":
        rail["voltage_file"] = f"{stem}_{net}.missing"
    elif fault == "swapped":
        rail["voltage_file"] = files["VSS" if net == "VDD" else "VDD"]
    else:
        sys.exit(f"no fault {fault}")
with open(f"{stem}.json", "w") as handle:
    json.dump(result, handle, indent=1)
