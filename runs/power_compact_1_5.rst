Power of the compact derivative, release 1.5
============================================

The derivative keeps the power goals of the released configuration: 54.0 mW
base and 53.4 mW ECO at 117.5 MHz, 57.4 and 56.8 mW at 125 MHz. The base
columns come from the four base sign-offs of run
``signoff_release_clean_1_5_a`` (commit a56a920), and the ECO columns from
the ECO sign-offs run again on the same databases after that run stopped
on a full disk (``runs/signoff_release_clean.rst``). The groups were split
by ``scripts/power_breakdown.py`` from each sign-off folder.

==================================  ====================  ====================  ====================  ====================  ====================  ====================  ====================  ====================
group                               released base, 8.51   released base, 8.0    released ECO, 8.51    released ECO, 8.0     compact base, 8.51    compact base, 8.0     compact ECO, 8.51     compact ECO, 8.0
==================================  ====================  ====================  ====================  ====================  ====================  ====================  ====================  ====================
workload power                      41.605 mW             44.110 mW             40.841 mW             43.308 mW             38.933 mW             41.266 mW             37.916 mW             40.199 mW
registers                           16.143 mW             17.124 mW             16.101 mW             17.080 mW             15.692 mW             16.645 mW             15.653 mW             16.606 mW
clock tree buffers and inverters    11.551 mW             12.264 mW             11.568 mW             12.283 mW             10.149 mW             10.770 mW             10.163 mW             10.785 mW
sram macros                         5.751 mW              6.085 mW              5.004 mW              5.299 mW              5.813 mW              6.147 mW              4.801 mW              5.083 mW
other logic                         7.556 mW              7.997 mW              7.566 mW              8.008 mW              6.959 mW              7.365 mW              6.979 mW              7.387 mW
hold delay cells                    0.434 mW              0.459 mW              0.432 mW              0.457 mW              0.159 mW              0.168 mW              0.158 mW              0.167 mW
clock gates                         0.171 mW              0.181 mW              0.171 mW              0.181 mW              0.162 mW              0.172 mW              0.162 mW              0.171 mW
==================================  ====================  ====================  ====================  ====================  ====================  ====================  ====================  ====================

The derivative draws 2.7 to 3.1 mW less than the released configuration
in each bin. The clock tree draws 1.4 to 1.5 mW less, with 175 fewer tree
cells, and the registers 0.45 to 0.48 mW less, with 202 fewer flops. The
six 1024x32 SRAMs draw 0.06 mW more than the twelve 512x32, against the
plan's estimate of about 2 mW more for the larger macro's writes; sign-off
takes the macros' power from their Liberty views under the bench's
workload, and the split of read and write energy was not measured. Each
figure is sign-off's workload power at its own period.
