# Copy of the activity summary whose idle window points at the busy window's files, for seeing
# the idle-power check fail.
import json
import os
import sys

source, target = sys.argv[1], sys.argv[2]
summary = json.load(open(os.path.join(source, "activity.json")))
for key in list(summary["activity"]):
    if key.startswith("idle/"):
        summary["activity"][key] = summary["activity"]["busy/" + key.split("/", 1)[1]]
os.makedirs(target, exist_ok=True)
with open(os.path.join(target, "activity.json"), "w") as handle:
    json.dump(summary, handle, indent=1)
