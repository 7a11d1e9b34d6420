SOQPSK-TG acquisition and loop words
====================================

The top-level cases soqpsk32_rated and lock allow 1,500 bits from a burst's
start to four records in a row with the lock flag. At cafc3a4 soqpsk32_rated
had four SOQPSK-TG channels at 14 to 30 kHz acquiring only after 1,761 to
2,000 bits, with ramps inside the waveform page's 20 kHz/s. The loop words
then in use (0x844d12 below 1 Mb/s, 0x954d52 above) were chosen for
acquisition at 100 kHz in single noise-free runs, and acquisition over many
bursts had not been measured.

``soqpsk_acquisition.sh`` adds that measurement (``model/tools/ber.cpp
--acquire``, 520 bursts per rate and word out of noise at 45 dB, offsets up
to 100 kHz, both ramps, amplitudes over an octave), and
``soqpsk_acquisition_table.py`` sums it up. The first searches, over several
hundred words at 1.5 Mb/s with two or three bursts per point, ran at the
cases' amplitude only. They favoured phase proportional codes of 20 and
integral codes of 13, which then made decision errors after acquisition at
other amplitudes of the same octave, because the loop gains step with the
normalization. Every later search and both runs below draw the amplitude
from the octave.

The search then kept every phase proportional code at 18 and moved the
phase integral, timing and frequency codes. A wider phase integral shortens
acquisition most, and a higher frequency code helps only as long as the
discriminator's noise does not keep ``locked`` from setting.
``soqpsk_loop_words.sh`` prices each candidate in loss at 1e-5, and the
words were taken where the loss stays within 0.1 dB of the earlier word.

Lines of ``soqpsk_acquisition_table.py`` at commit f7206f8 (runs over
1,500 bits, longest):

.. code-block:: text

    rate      loop     span  runs missed worst median  longest  over errors drops
    1.50  0x954d52    100k   520      0         3073     5080   236      1     0
    1.50  0xa54d72    100k   520      0         1715     3891   110      0     0
    0.50  0x844d12    100k   520      1         3647     7000   353      0     0
    0.50  0x844d32    100k   520      1         3215     7000   315      1     0

Loss at 1e-5 before the differential decoder (``soqpsk_loop_words_table.py``):

==========  ==========================  ==========================
Rate        Earlier word                Band word
==========  ==========================  ==========================
1.5 Mb/s    10.97 dB (150 errors at     11.04 dB (172)
            11 dB)
1.25 Mb/s   11.03 dB (173)              11.11 dB (198)
1.0 Mb/s    11.22 dB (236)              11.34 dB (285) with
                                        0x954d72, not taken
0.74 Mb/s   11.01 dB (164)              11.02 dB (168)
0.5 Mb/s    11.15 dB (205)              11.21 dB (223)
==========  ==========================  ==========================

The top-level cases with SOQPSK-TG misses, before (``tests/known_failures.txt``
as it stood at 8c510b7) and after (the band words, every case run at 8c510b7
with Verilator):

==================  =========================================  =========================================
Case                Before                                     After
==================  =========================================  =========================================
soqpsk32_rated      channels 4, 6, 9, 25 acquire after 1,761   every channel within 1,408 bits, channel
                    to 2,000 bits                              13 short of packets after its fade
soqpsk32            channel 2 never acquires, 6, 9, 13, 16     channel 2 after 1,860 bits, channel 13
                    after 1,523 to 1,872 bits                  short of packets after its fade
full_load           channel 9 never acquires, 1, 5, 11, 13,    channel 9 acquires, 6 packets after it
                    31 have 5 to 9 packets after acquisition
full_load_short     channel 9 never acquires                   no SOQPSK-TG miss
neighbours_fade     channel 12 reacquires 1,527 bits after     no SOQPSK-TG miss
                    its fade
clock_loss          channel 26 never acquires between stops    channel 26 acquires, too late for a
                                                               packet 256 bits after it
lock                channel 10 counted at 2,019 bits           channel 10 counted at 2,387 bits
smoke               no SOQPSK-TG miss                          channel 0, 2 decoded errors before its
                                                               acquisition (ramp 2 MHz/s)
image_pairs         channel 31 never found in the sent bits    the same
==================  =========================================  =========================================

Channel 10 of the lock case acquires 291 bits after its start with the band
word. The checker counts its reacquisition after the 70 dB fade from
the burst start, and the band word took about 370 bits longer there. In
smoke the zero-errors check counts packets before acquisition, which the
waveform page does not require to be right. The other 17 cases show no
SOQPSK-TG miss with the band words.

``soqpsk_acquisition.txt`` now holds the run of e849ca6, after the
normalization shift got its band (``doc/engines.rst``, Normalization), and
``runs/normalization-01`` sets it against the run of f7206f8 above.

Not checked: acquisition below 45 dB (the BER runs start from bit 8,000),
amplitudes outside 370 to 740 LSB beyond the octave argument, and bit rate
errors together with offsets. The 1,500-bit allowance is still missed at
larger offsets, and ``doc/waveforms.rst`` proposes one that the loops meet.
