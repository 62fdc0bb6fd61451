Tau finder interface
====================

The host reaches the tau finder over RGMII with UDP requests that read and write 32-bit words on a word-addressed register and table bus. This document lists the top-level ports, the host protocol and every host-visible register, table and spy buffer.

Address map
-----------

Addresses are word addresses. Unused bits of a register read as zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Block
     - Domain
   * - 0x0000_0000 – 0x0000_00FF
     - identity, status and commands
     - ctrl
   * - 0x0000_0100 – 0x0000_01FF
     - processing configuration
     - ctrl, copied to proc
   * - 0x0000_0200 – 0x0000_02FF
     - lane status and counters (8 words per lane)
     - ctrl
   * - 0x0000_0300 – 0x0000_03FF
     - global counters
     - ctrl
   * - 0x0000_0400 – 0x0000_04FF
     - clock monitor, served during a clock loss
     - eth, mon
   * - 0x0001_0000 – 0x0001_05FF
     - gain table, word 48·lane + cell
     - proc table
   * - 0x0002_0000 – 0x0002_00FF
     - pileup history, word 32·region + 16·group + entry (entry 0 to 14)
     - proc table
   * - 0x0003_0000 – 0x0003_0FFF
     - spy buffers
     - proc

Processing configuration
------------------------

A write to a configuration register takes effect in the processing domain from the first event that starts after its copy, at most two events after the write.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
   * - 0x100
     - lane_enable (bit k enables lane k)
     - 31:0
     - 0xFFFF_FFFF
   * - 0x101
     - seed_threshold
     - 11:0
     - 15
   * - 0x102
     - core_d2
     - 3:0
     - 2
   * - 0x103
     - iso_d2
     - 3:0
     - 8
   * - 0x104 + layer
     - weight[layer] (EM2, EM1, HAD, PS, EM3)
     - 7:0
     - 128
   * - 0x109
     - ceiling_em
     - 9:0
     - 64
   * - 0x10A
     - ceiling_had
     - 9:0
     - 64
   * - 0x110 + 2·region + group
     - pileup_factor[region][group] (group 0 = EM, 1 = HAD)
     - 15:0
     - 0
   * - 0x120 + region
     - calib[region]
     - 11:0
     - 1024
   * - 0x128 + region
     - et_min[region]
     - 11:0
     - 0
   * - 0x130 + region
     - iso_max[region]
     - 7:0
     - 255
   * - 0x138 + region
     - emf_min[region]
     - 7:0
     - 0
   * - 0x140 + region
     - emf_max[region]
     - 7:0
     - 255

Tables
------

A gain table word holds the 12-bit gain in bits 11:0 (value/1024). The table starts at zero, so the host loads it before use. A pileup history word holds a 20-bit quiet sum in bits 19:0. Reads return the corrected word. A read that meets an uncorrectable word returns status 3 (ECC).
