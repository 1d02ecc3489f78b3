# Fails with: has no cell ttsw_slice
# The model's cell under another name than the block's
{ sub(/cell \("ttsw_slice"\)/, "cell (\"ttsw_slice_core\")") }
{ print }
