# Bad case of flow/check_net_connect.py's reading of a sign-off report: writes
# a copy of a sign-off run's report.json whose parasitics items no longer
# give a list of nets, so that the check must fail on an unparsed item
# rather than find no net to check.
#   python3 tests/cases/parasitics_garbled.py REPORT.json OUT.json
import json
import sys

report = json.load(open(sys.argv[1]))
items = report["checks"]["parasitics"]["items"]
report["checks"]["parasitics"]["status"] = "fail"
for item in items:
    item["status"] = "fail"
    item["text"] = "some nets have no or partial parasitics"
json.dump(report, open(sys.argv[2], "w"), indent=1)
