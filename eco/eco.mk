# saturation ECO: patched copy, synthesis and bench
