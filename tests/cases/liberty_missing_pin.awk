# Fails with: has no pin ahb_hsel
# The bus select input left out of the model
/^    pin\("ahb_hsel"\) \{/ { skipped = 1 }
skipped && /^    \}/ { skipped = 0; next }
!skipped
