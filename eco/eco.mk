# Release 1.2: the gapped-CORESET ECO on the release 1.1 layout
#
# The RTL and bench patches are applied to copies under build/eco/src, never
# to rtl/ or tb/.

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_CONFIG = signoff/kokopo_pdcch_eco.toml
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_SOURCES = $(ECO_SRC)/sources.sig

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

$(ECO_BUILD)/sources.sig: FORCE
	$(call signature,$(ECO_PATCHES) rtl/*.sv tb/*.sv tb/macros/*.sv,)

$(ECO_SOURCES): $(ECO_BUILD)/sources.sig
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    if [ -s $$patch ]; then patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch; fi; done
	cp $< $@

# RTL file list of the patched design, as build/rtl_files.f for the base
$(ECO_BUILD)/rtl_files.f: eco/design.json $(ECO_SOURCES)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('eco/design.json'))['files']))" > $@
	ls $(ECO_SRC)/tb/macros/*.sv >> $@

# lock, design and every bench run of the patched RTL
.PHONY: eco-function eco-mutants
eco-function: $(ECO_SOURCES)
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/eco_function

eco-mutants: $(ECO_SOURCES)
	signoff run $(ECO_CONFIG) -j $(JOBS) --only mutants,coverage --out build/signoff/eco_mutants
