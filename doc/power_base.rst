.. written by scripts/power_breakdown.py from signoff-12; do not edit

.. list-table:: Power by class, signoff-12
   :header-rows: 1

   * - class
     - mW
     - share
   * - clock
     - 9.48
     - 32.7%
   * - sequential
     - 13.23
     - 45.6%
   * - combinational
     - 5.83
     - 20.1%
   * - macro
     - 0.48
     - 1.7%
   * - leakage
     - 0.02
     - 0.1%
   * - total (internal 18.65, switching 10.35)
     - 29.02
     - 100%

.. list-table:: Power by unit (mW), signoff-12
   :header-rows: 1

   * - unit
     - registers
     - logic
     - memories
     - clock gates
     - tree behind gates
     - tree ahead of gates
     - top-level buffers
     - port buffers
     - hold buffers
     - fill and tap
     - total
   * - u_section
     - 6.03
     - 2.61
     - 0.00
     - 0.15
     - 1.61
     - 0.17
     - 0.49
     - 0.00
     - 0.00
     - 0.00
     - 11.07
   * - (top)
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 5.57
     - 0.53
     - 0.50
     - 0.06
     - -0.00
     - 6.66
   * - u_passthru
     - 3.03
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.10
     - 1.18
     - 0.01
     - 0.16
     - 0.00
     - 4.49
   * - u_ingress
     - 1.22
     - 0.25
     - 0.00
     - 0.03
     - 0.21
     - 0.02
     - 0.01
     - 0.29
     - 0.01
     - 0.00
     - 2.04
   * - u_check
     - 0.83
     - 0.41
     - 0.39
     - 0.04
     - 0.15
     - 0.04
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 1.87
   * - u_lookup
     - 1.21
     - 0.11
     - 0.06
     - 0.06
     - 0.06
     - 0.08
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 1.59
   * - u_pcr
     - 0.71
     - 0.13
     - 0.03
     - 0.04
     - 0.03
     - 0.05
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.99
   * - u_regs
     - 0.10
     - 0.00
     - 0.00
     - 0.05
     - 0.00
     - 0.03
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.18
   * - u_evq
     - 0.08
     - 0.00
     - 0.00
     - 0.02
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.12
   * - u_core_rst
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - u_apb_rst
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - total
     - 13.22
     - 3.52
     - 0.48
     - 0.37
     - 2.06
     - 6.06
     - 2.25
     - 0.81
     - 0.24
     - -0.00
     - 29.02

.. list-table:: The clock's split, signoff-12
   :header-rows: 1

   * - part
     - mW
   * - tree ahead of the clock gates (clk)
     - 5.80
   * - tree behind the clock gates
     - 2.06
   * - clock gate cells
     - 0.37
   * - tree ahead of the clock gates (pclk)
     - 0.27
   * - registers' own clock and data power (in sequential)
     - 13.23

.. list-table:: Registers by unit, signoff-12
   :header-rows: 1

   * - unit
     - registers
     - behind a clock gate
     - register clocks held off
     - register power (mW)
     - clocked, seldom changed
     - their power (mW)
   * - u_section
     - 4678
     - 4325
     - 81%
     - 6.03
     - 472
     - 2.29
   * - u_passthru
     - 290
     - 0
     - 0%
     - 3.03
     - 0
     - 0.00
   * - u_ingress
     - 733
     - 705
     - 86%
     - 1.22
     - 24
     - 0.13
   * - u_lookup
     - 1139
     - 933
     - 80%
     - 1.21
     - 206
     - 1.05
   * - u_check
     - 1321
     - 1250
     - 91%
     - 0.83
     - 65
     - 0.33
   * - u_pcr
     - 1447
     - 1323
     - 91%
     - 0.71
     - 120
     - 0.60
   * - u_regs
     - 2220
     - 2191
     - 99%
     - 0.10
     - 12
     - 0.06
   * - u_evq
     - 653
     - 641
     - 98%
     - 0.08
     - 12
     - 0.06
   * - u_core_rst
     - 2
     - 0
     - 0%
     - 0.01
     - 2
     - 0.01
   * - u_apb_rst
     - 3
     - 0
     - 57%
     - 0.01
     - 0
     - 0.00
   * - (top)
     - 1
     - 0
     - 0%
     - 0.01
     - 1
     - 0.01
   * - spare cells
     - 28
     - 0
     - 100%
     - 0.00
     - 0
     - 0.00

.. list-table:: Memory accesses per packet, signoff-12 (24.46 cycles a packet, 3001 packets)
   :header-rows: 1

   * - memory
     - size
     - reads
     - writes
     - read energy (pJ)
     - write energy (pJ)
     - power (mW)
   * - u_check/u_check_bank0_hi
     - 512x64
     - 1.00
     - 1.00
     - 68.9
     - 80.0
     - 0.17
   * - u_check/u_check_bank0_lo
     - 512x64
     - 1.00
     - 1.00
     - 68.9
     - 80.0
     - 0.19
   * - u_check/u_check_bank1_hi
     - 512x64
     - 1.00
     - 0.00
     - 68.9
     - 80.0
     - 0.02
   * - u_check/u_check_bank1_lo
     - 512x64
     - 1.00
     - 0.00
     - 68.9
     - 80.0
     - 0.02
   * - u_lookup/u_lookup_way0
     - 512x64
     - 1.01
     - 0.26
     - 68.9
     - 80.0
     - 0.03
   * - u_lookup/u_lookup_way1
     - 512x64
     - 1.01
     - 0.18
     - 68.9
     - 80.0
     - 0.02
   * - u_pcr/u_pcr_hist
     - 256x64
     - 0.08
     - 0.17
     - 49.6
     - 63.4
     - 0.00
   * - u_pcr/u_pcr_state
     - 256x64
     - 0.37
     - 0.45
     - 49.6
     - 63.4
     - 0.03
   * - u_section/u_section_ram0
     - 512x64
     - 0.00
     - 0.03
     - 68.9
     - 80.0
     - 0.00
   * - u_section/u_section_ram1
     - 512x64
     - 0.00
     - 0.01
     - 68.9
     - 80.0
     - 0.00
   * - u_section/u_section_ram2
     - 512x64
     - 0.00
     - 0.01
     - 68.9
     - 80.0
     - 0.00
   * - u_section/u_section_ram3
     - 512x64
     - 0.00
     - 0.02
     - 68.9
     - 80.0
     - 0.00

.. list-table:: Wide data paths, signoff-12
   :header-rows: 1

   * - path
     - logic (mW)
     - registers (mW)
   * - payload into the section banks (section align)
     - 1.86
     - 0.83
   * - section prepare and CRC
     - 0.22
     - 1.74
   * - section track
     - 0.03
     - 1.22
   * - section bank interfaces
     - 0.48
     - 0.12
   * - section records and verdict
     - 0.00
     - 0.99
   * - ingress payload and records
     - 0.25
     - 1.22
   * - event queue records
     - 0.00
     - 0.08
   * - checker bank interfaces
     - 0.33
     - 0.51
   * - 144-bit pass-through: buffers and port buffers on its nets
     - 1.19
     - 3.03

