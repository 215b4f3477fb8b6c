.. written by scripts/power_breakdown.py from signoff-14; do not edit

.. list-table:: Power by class, signoff-14
   :header-rows: 1

   * - class
     - mW
     - share
   * - clock
     - 6.08
     - 36.8%
   * - sequential
     - 6.55
     - 39.6%
   * - combinational
     - 3.42
     - 20.7%
   * - macro
     - 0.48
     - 2.9%
   * - leakage
     - 0.02
     - 0.1%
   * - total (internal 9.96, switching 6.54)
     - 16.52
     - 100%

.. list-table:: Power by unit (mW), signoff-14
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
   * - (top)
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 3.34
     - 0.64
     - 0.41
     - 0.00
     - 0.00
     - 4.40
   * - u_passthru
     - 2.96
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.09
     - 1.06
     - 0.00
     - 0.20
     - 0.00
     - 4.32
   * - u_section
     - 1.26
     - 0.62
     - 0.00
     - 0.16
     - 0.52
     - 0.04
     - 0.05
     - 0.00
     - 0.00
     - 0.00
     - 2.66
   * - u_ingress
     - 1.18
     - 0.26
     - 0.00
     - 0.03
     - 0.36
     - 0.02
     - 0.17
     - 0.22
     - 0.04
     - 0.00
     - 2.28
   * - u_check
     - 0.60
     - 0.36
     - 0.39
     - 0.05
     - 0.16
     - 0.03
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 1.60
   * - u_lookup
     - 0.23
     - 0.11
     - 0.06
     - 0.08
     - 0.06
     - 0.02
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.58
   * - u_pcr
     - 0.17
     - 0.12
     - 0.03
     - 0.05
     - 0.03
     - 0.02
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.44
   * - u_regs
     - 0.11
     - 0.00
     - 0.00
     - 0.04
     - 0.00
     - 0.03
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.19
   * - u_evq
     - 0.02
     - 0.00
     - 0.00
     - 0.02
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.05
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
     - 6.54
     - 1.47
     - 0.48
     - 0.43
     - 1.14
     - 3.59
     - 1.97
     - 0.64
     - 0.25
     - 0.00
     - 16.52

.. list-table:: The clock's split, signoff-14
   :header-rows: 1

   * - part
     - mW
   * - tree ahead of the clock gates (clk)
     - 3.32
   * - tree behind the clock gates
     - 1.14
   * - clock gate cells
     - 0.43
   * - tree ahead of the clock gates (pclk)
     - 0.27
   * - registers' own clock and data power (in sequential)
     - 6.55

.. list-table:: Registers by unit, signoff-14
   :header-rows: 1

   * - unit
     - registers
     - behind a clock gate
     - register clocks held off
     - register power (mW)
     - clocked, seldom changed
     - their power (mW)
   * - u_passthru
     - 290
     - 0
     - 0%
     - 2.96
     - 0
     - 0.00
   * - u_section
     - 4678
     - 4655
     - 96%
     - 1.26
     - 23
     - 0.12
   * - u_ingress
     - 733
     - 708
     - 87%
     - 1.18
     - 21
     - 0.11
   * - u_check
     - 1321
     - 1298
     - 94%
     - 0.60
     - 17
     - 0.09
   * - u_lookup
     - 1138
     - 1128
     - 97%
     - 0.23
     - 10
     - 0.05
   * - u_pcr
     - 1447
     - 1432
     - 98%
     - 0.17
     - 11
     - 0.06
   * - u_regs
     - 2224
     - 2193
     - 99%
     - 0.11
     - 12
     - 0.06
   * - u_evq
     - 653
     - 652
     - 100%
     - 0.02
     - 1
     - 0.01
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

.. list-table:: Memory accesses per packet, signoff-14 (24.46 cycles a packet, 3001 packets)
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

.. list-table:: Wide data paths, signoff-14
   :header-rows: 1

   * - path
     - logic (mW)
     - registers (mW)
   * - payload into the section banks (section align)
     - 0.11
     - 0.46
   * - section prepare and CRC
     - 0.02
     - 0.14
   * - section track
     - 0.01
     - 0.28
   * - section bank interfaces
     - 0.47
     - 0.09
   * - section records and verdict
     - 0.00
     - 0.03
   * - ingress payload and records
     - 0.26
     - 1.18
   * - event queue records
     - 0.00
     - 0.02
   * - checker bank interfaces
     - 0.27
     - 0.49
   * - 144-bit pass-through: buffers and port buffers on its nets
     - 1.06
     - 2.96

