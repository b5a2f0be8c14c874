# scan_en stays high through the capture cycle, so every flop shifts once more instead of capturing.
set capture_scan_en 1
