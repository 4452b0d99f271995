# REVISION 1 UNDER THE REVISION 2 BENCH
# The copy takes every eco1 patch except the RTL change, so the revision 2 bench meets the released RTL.
# signoff's verdict on it is FAIL by design (exit 1, where a configuration error gives 2), so the run
# logs are judged here instead. Each new test must fail with its own message, and no other line may fail.
REVISION1 := build/eco1_bench/revision1
REVISION1_PATCHES ?= $(filter-out eco/eco1/rtl.patch,$(ECO1_PATCHES))

define REVISION1_CHECK
import json
import pathlib
import sys

# test, run and text of every ERROR line that revision 1 gives
EXPECTED = [
    ("lock fall in traffic", "pullin", "after tracks 4 to 7 lost lock in traffic, bit 21 clear"),
    ("read clears", "pullin",
     "bit 21 read 0 and then 0 after tracks 4 to 7 lost lock, expected 1 and then 0 as the first read clears it"),
    ("fall in the read cycle", "seed",
     " 0 cycles from an EST_STATUS read: bit 21 read 0 and then 0, expected 0 and then 1"),
    ("fall before the read", "seed",
     " -1 cycles from an EST_STATUS read: bit 21 read 0 and then 0, expected 1 and then 0"),
    ("fall after the read", "seed",
     " 1 cycles from an EST_STATUS read: bit 21 read 0 and then 0, expected 0 and then 1"),
    ("stopped locked track", "limits", "after the locked track 3 was stopped, bit 21 clear"),
    ("sample reset", "reset_smp", "after track 0 was stopped, bit 21 clear before the sample reset"),
    ("fabric reset", "reset_fab_tap", "after the fabric reset, bit 21 of a lock fall before it lost"),
    ("write to EST_STATUS", "reset_fab_tap", "after a write to it, bit 21 of a lock fall before the write lost"),
    ("ID", "ahb", "ID: 0x000 read 0xa5fe0001, expected 0xa5fe0002"),
    ("ID", "ahb", "ID after a write to it read 0xa5fe0001"),
    ("ID", "ahb", "ERROR followed by a valid transfer"),
    ("ID", "ahb", "ID during the sample reset: 0x000 read 0xa5fe0001"),
    ("ID", "reset_smp", "ID during the sample reset: 0x000 read 0xa5fe0001"),
    ("ID", "reset_smp", "ID with clk_smp stopped: 0x000 read 0xa5fe0001"),
]

out = pathlib.Path(sys.argv[1])
design = json.loads(pathlib.Path(sys.argv[2]).read_text())
runs = [plusargs.split("=", 1)[1] for plusargs in design["bench"]["plusargs"]]
failed = False

report = json.loads((out / "report.json").read_text())
if report["checks"]["design"]["status"] != "pass":
    print("revision1: the design check did not pass")
    failed = True

found = {entry: 0 for entry in EXPECTED}
for run in runs:
    path = out / "bench" / f"run.test={run}.log"
    if not path.exists():
        print(f"revision1: no log of run {run}")
        failed = True
        continue
    lines = path.read_text(errors="replace").splitlines()
    wanted = [entry for entry in EXPECTED if entry[1] == run]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    verdict = verdicts[-1] if verdicts else "no verdict"
    if verdict != ("BENCH FAIL" if wanted else "BENCH PASS"):
        print(f"revision1: run {run} ends with {verdict}")
        failed = True
    for line in lines:
        if not line.startswith("ERROR"):
            continue
        matches = [entry for entry in wanted if entry[2] in line]
        if not matches:
            print(f"revision1: unexpected in run {run}: {line}")
            failed = True
        for entry in matches:
            found[entry] += 1

for (test, run, text), count in found.items():
    print(f"{'fails' if count else 'PASSES':7}{test:24}{run:15}{count:3}  {text.strip()}")
    failed = failed or count == 0
print(f"revision 1 under the revision 2 bench: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
endef
export REVISION1_CHECK

.PHONY: check-eco1-tests-fail-on-revision1

check-eco1-tests-fail-on-revision1:
	rm -rf $(REVISION1) $(REVISION1)_signoff $(REVISION1).toml
	mkdir -p $(REVISION1)
	cp --parents $(ECO1_SOURCES) $(REVISION1)/
	for patch in $(REVISION1_PATCHES); do \
	  echo "revision1: $$patch"; \
	  patch -d $(REVISION1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done
	sed -i -E 's#"(rtl|model|tb|tests)/#"$(REVISION1)/\1/#' $(REVISION1)/design.json
	printf '%s\n' 'include = "signoff/asfe.limits.toml"' 'design = "$(REVISION1)/design.json"' '' '[[macro]]' \
	  'name = "RM_IHPSG13_1P_256x32_c2_bm_bist"' 'model = ["$(REVISION1)/tb/sram_256x32_model.sv"]' \
	  > $(REVISION1).toml
	signoff run $(REVISION1).toml -j 4 --only design,bench --out $(REVISION1)_signoff \
	  > $(REVISION1)_signoff.log 2>&1 || [ $$? -eq 1 ]
	tail -n 4 $(REVISION1)_signoff.log
	python3 -c "$$REVISION1_CHECK" $(REVISION1)_signoff $(REVISION1)/design.json
