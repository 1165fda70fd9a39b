# Line search fold threshold: release 1.2's sources with eco/fold.patch applied, in build/fold/src
FOLD_DIR := build/fold
FOLD_SOURCE := $(FOLD_DIR)/src
FOLD_COPY := rtl model tests tb constraints doc design.json

.PHONY: fold-source fold-unit

# The sign-off command reads the paths of design.json from the project root and runs the bench there,
# so every path of the copy's design.json carries the folder and every run gets the copy's cases. The
# flow configuration keeps its own path, since flow/ is not copied and the ECO does not change it.
define FOLD_DESIGN
import json

prefix = "$(FOLD_SOURCE)/"
with open("design.json") as handle:
    design = json.load(handle)

def moved(paths):
    return [prefix + path for path in paths]

design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["spec"] = prefix + design["spec"]
design["model"] = prefix + design["model"]
design["flow"]["sdc"] = moved(design["flow"]["sdc"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = moved(bench[key])
bench["plusargs"] = [f"{entry} +cases={prefix}tests/cases" for entry in bench["plusargs"]]

with open(prefix + "design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export FOLD_DESIGN

# The copy is made again only when the patch or a copied file is newer, so that the parts of make test
# that read it side by side find it made once.
fold-source: $(FOLD_SOURCE)/design.json

$(FOLD_SOURCE)/design.json: eco/fold.patch eco/fold.mk $(shell find $(FOLD_COPY) -type f -not -name '*.pyc')
	rm -rf $(FOLD_SOURCE)
	mkdir -p $(FOLD_SOURCE)
	cp -r $(FOLD_COPY) $(FOLD_SOURCE)/
	patch -p1 -d $(FOLD_SOURCE) --fuzz=0 --no-backup-if-mismatch < eco/fold.patch
	python3 -c "$$FOLD_DESIGN"

fold-unit: fold-source
	for script in $(FOLD_SOURCE)/tests/unit/run_*.sh; do \
	  UNIT_BUILD=$(CURDIR)/$(FOLD_DIR)/unit bash "$$script" || exit 1; \
	done
	python3 $(FOLD_SOURCE)/tests/unit/line_rate_check.py
	python3 $(FOLD_SOURCE)/tests/unit/line_rate_check.py --high
