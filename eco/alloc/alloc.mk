# Allocator ECO sources

ALLOC_DIR ?= build/alloc
ALLOC_SRC ?= $(ALLOC_DIR)/src
ALLOC_PATCHES = eco/alloc/rtl.patch eco/alloc/tb.patch
ALLOC_INPUTS_SUM = $(ALLOC_DIR)/inputs.sha256

# The checksum file is renewed only when the content of the released sources
# or the patches changes, so a touched file alone does not redo the copy.
alloc_inputs = $(sort $(shell find rtl tb -type f)) $(ALLOC_PATCHES)

$(ALLOC_INPUTS_SUM): FORCE
	@mkdir -p $(ALLOC_DIR)
	@sha256sum $(alloc_inputs) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Patch a copy in a temporary folder and rename it into place, so that a
# patch that does not apply leaves no half-patched tree behind
$(ALLOC_SRC)/.patched: $(ALLOC_INPUTS_SUM)
	@rm -rf $(ALLOC_SRC).tmp $(ALLOC_SRC).old
	@mkdir -p $(ALLOC_SRC).tmp
	cp -a rtl tb $(ALLOC_SRC).tmp/
	@for patch_file in $(ALLOC_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ALLOC_SRC).tmp \
	    < $$patch_file || { echo "alloc-src: $$patch_file does not apply to rtl/ and tb/" >&2; \
	    rm -rf $(ALLOC_SRC).tmp; exit 1; }; \
	done
	@cp $(ALLOC_INPUTS_SUM) $(ALLOC_SRC).tmp/.patched
	@if [ -d $(ALLOC_SRC) ]; then mv $(ALLOC_SRC) $(ALLOC_SRC).old; fi
	@mv $(ALLOC_SRC).tmp $(ALLOC_SRC)
	@rm -rf $(ALLOC_SRC).old
	@echo "alloc-src: patched copy in $(ALLOC_SRC)"

alloc-src: $(ALLOC_SRC)/.patched

FORCE:

.PHONY: alloc-src FORCE
