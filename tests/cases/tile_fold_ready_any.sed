# ============================================================================
# tile_fold_ready_any.sed : load_ready ignores the next buffer's state
# ============================================================================
s/^    loadReady := buffers\[loadBuffer\]\.state = EMPTY;$/    loadReady := true;/
