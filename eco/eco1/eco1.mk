# REVISION 2 SOURCES
ECO1 := build/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := design.json $(sort $(shell find rtl model tb tests -type f ! -path '*/__pycache__/*'))

.PHONY: eco1-source

eco1-source: $(ECO1)/design.json

$(ECO1)/stamps/source: $(ECO1_SOURCES) $(ECO1_PATCHES) eco/eco1/eco1.mk FORCE
	$(STAMP) $@ $(ECO1_SOURCES) $(ECO1_PATCHES) eco/eco1/eco1.mk

# Patches apply in name order with no fuzz. --forward makes a reversed or already applied patch fail,
# where --batch alone would apply it in reverse.
# The bench opens its case files by paths from the project root, so it reads tests/cases of the
# checkout and not the copy's. A patch that changes them is refused, as the bench would not see it.
# signoff reads design.json paths from the project root, so the copy's paths get the folder in front.
$(ECO1)/design.json: $(ECO1)/stamps/source
	rm -rf $(ECO1)/rtl $(ECO1)/model $(ECO1)/tb $(ECO1)/tests $@
	cp --parents $(ECO1_SOURCES) $(ECO1)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: $$patch"; \
	  patch -d $(ECO1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done
	diff -r -x '*.svh' tests $(ECO1)/tests || \
	  { echo "eco1: the patches change case files that the bench reads from tests/ of the checkout"; exit 1; }
	sed -i -E 's#"(rtl|model|tb|tests)/#"$(ECO1)/\1/#' $@

-include eco/eco1/bench.mk
-include eco/eco1/stage.mk
