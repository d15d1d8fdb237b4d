# Release 1.2's sources: rtl/, tb/, model/ and tests/ stay as release 1.1
# has them, and a copy under build/ takes the patches in eco/1.2 in name
# order. Release 1.2's synthesis, benches and sign-off read the copy.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/1.2/*.patch))
eco_src_trees := rtl tb model tests
eco_src_files := $(shell find $(eco_src_trees) -type f ! -path '*/__pycache__/*' | sort)

TARGETS += eco-src

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied.sum: layout-sums
	@$(call content_sum,$@,$(eco_src_files) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/applied.sum
	rm -rf $(addprefix $(ECO_SRC)/,$(eco_src_trees))
	mkdir -p $(ECO_SRC)
	cp -r $(eco_src_trees) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --batch --forward --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	touch $@

$(addprefix $(ECO_SRC)/,$(eco_src_files)): $(ECO_SRC)/applied
	@test -f $@
