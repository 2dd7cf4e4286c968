# BASE LAYERS OF RELEASE 1.4
# The tile of release 1.4.1 changes the metal and via layers alone. Its base
# layers are release 1.4's routed tile, rebuilt here from release 1.4's
# commit in a folder of its own. The flow repeats exactly at a fixed thread
# count, so the rebuilt netlist, parasitics and slow and fast views must
# match the checksums of release 1.4's MANIFEST (runs/release_1_4.rst). The
# typical view is left out, since the hand-off's copy carries the signed-off
# power, and the GDS differs in the date in its header.
BASE_1_4_COMMIT := 0c253fafb4ffa9017b7d2c14b986af1ccd583513
BASE_1_4        := $(BUILD)/base_1_4
BASE_1_4_TILE   := $(BASE_1_4)/build/tg_tile
BASE_1_4_SUMS   := 3f1fae701f8ca4b9d5673224775124244f09928b4c90235e876acb2c6bfb3948 tg_tile/final/tg_tile.v \
                   da1645ffd5cb25a93c5872e7a20fa6806819f141f88929d408d2e76b83ede7b7 tg_tile/final/tg_tile_slow.spef \
                   906098c03fb24dcdce154dbd72d48285ac02888c673b6bc756faf5969ba8e60a tg_tile/final/tg_tile_typ.spef \
                   ad7e12b1f4f20cfe01e8dca271a087d9e0200a532ca88913a4ff730e3b0812d6 tg_tile/final/tg_tile_fast.spef \
                   437fd99feb1526349e34750e385955bb2cd3f28b1748ce4d73e8aab5e7c67874 tg_tile/views/tg_tile_slow.lib \
                   552df5156b95536b0d7a6f6c178ec406e41547721ffcd8a9f597991a77b765c7 tg_tile/views/tg_tile_fast.lib

$(BASE_1_4)/rebuilt.txt:
	rm -rf $(BASE_1_4)
	mkdir -p $(BASE_1_4)
	git archive $(BASE_1_4_COMMIT) | tar -x -C $(BASE_1_4)
	cd $(BASE_1_4) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make tile-final tile-views \
	    > rebuild.log 2>&1 || { tail -n 20 $(BASE_1_4)/rebuild.log; exit 1; }
	printf '%s  %s\n' $(BASE_1_4_SUMS) | (cd $(BASE_1_4)/build && sha256sum -c -)
	echo "release 1.4's tile ($(BASE_1_4_COMMIT)) rebuilt: netlist, parasitics and views as released" > $@

.PHONY: base-1-4
base-1-4: $(BASE_1_4)/rebuilt.txt
