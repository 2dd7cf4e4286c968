# THE TILE AGAINST RELEASE 1.1
# The tile's RTL, netlists, layout and views must stay release 1.1's. A GDS
# is compared with its record dates set to zero, since every write of the
# same layout stamps new ones.
FROZEN_LIST := tests/frozen/tile_release_1_1.sha256
FROZEN_CASE := $(BUILD)/frozen_case

.PHONY: check-tile-frozen check-tile-frozen-case
check-tile-frozen: tile-final tile-views $(TILE)/views/tg_tile_scan_chains.txt
	python3 tests/frozen/layout_hash.py --check $(TILE) $(FROZEN_LIST)

# A copy of the tile's files with one changed byte in the DEF must fail.
check-tile-frozen-case: tile-final tile-views $(TILE)/views/tg_tile_scan_chains.txt
	rm -rf $(FROZEN_CASE)
	mkdir -p $(FROZEN_CASE)
	for file in $$(grep -v '^#' $(FROZEN_LIST) | awk '{print $$2}'); do \
	    mkdir -p $(FROZEN_CASE)/$$(dirname $$file); cp $(TILE)/$$file $(FROZEN_CASE)/$$file; \
	done
	sed -i '0,/^DESIGN /s/^DESIGN tg_tile/DESIGN tg_tilf/' $(FROZEN_CASE)/final/tg_tile.def
	if python3 tests/frozen/layout_hash.py --check $(FROZEN_CASE) $(FROZEN_LIST) > $(FROZEN_CASE)/check.log; then \
	    echo "FAIL case tile_frozen: a changed DEF passed"; exit 1; \
	fi
	grep -q '^FAIL final/tg_tile.def' $(FROZEN_CASE)/check.log || { echo "FAIL case tile_frozen: the changed DEF was not named"; exit 1; }
	@echo "PASS case tile_frozen: the changed DEF failed the check"

help: frozen-help
.PHONY: frozen-help
frozen-help:
	@echo "make check-tile-frozen       the tile's netlists, layout and views against release 1.1"
	@echo "make check-tile-frozen-case  the same check fails on a changed DEF"
