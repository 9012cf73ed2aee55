# Swaps the scan inputs of two of the top's own core chains, which hold the same number of flops.
s/(scan_in\[310\])/(scan_in[swap])/
s/(scan_in\[311\])/(scan_in[310])/
s/(scan_in\[swap\])/(scan_in[311])/
