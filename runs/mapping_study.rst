Reorder buffer mapping study
============================

1. Design under study
---------------------

Every output beat is read from the sixteen 256x128 RAMs of the reorder
buffer in one read cycle when it draws on at most four fragments. Each RAM
has its own row address, so a read cycle fails only when it needs two
different words from one RAM. Two mappings of fragment words to RAMs were
compared.

- Mapping (a), the first plan's mapping. Line i of a fragment, counted
  from its first line, goes to bank (i + slot) mod 4. A bank is four RAMs,
  and each RAM holds one 128-bit column of the line.
- Mapping (b), the word-stream mapping. The fragments of a queue take
  consecutive word numbers, and word n of a queue is stored in RAM n mod 16.

The window of beat 0 is 76 bytes (12 header bytes and 64 payload bytes).
Every later beat reads 64 bytes. The study reads all pieces of a beat in
one read cycle, which is the case with four lanes.

2. Method
---------

``model/mapping_study.py`` builds packets from fragments (host offset and
length, each inside its 512-byte window), gives consecutive fragments
consecutive slots and word pointers, cuts the packet into beat windows and
maps every host word of every piece through both mappings. It counts the
distinct rows that each RAM must deliver in a read cycle.

The enumeration covers every class of beat with one to four pieces. Within
a fragment both mappings place consecutive words in consecutive RAMs, so a
piece is fixed by its word count (1 to 6), the column of its first word and,
for the first piece of a later beat, the RAM of its first word (any of 16).
Each class is built with the fewest bytes that give its word counts, and
classes that need more bytes than the window holds are skipped. A beat with
fewer bytes is the last beat of a packet and is covered too. Slots are
numbered from 0, because a different first slot turns every RAM index of
mapping (a) by a multiple of four and moves no conflict. The named cases are
drained beat by beat with the first fragment in each of the four slots.

The study was run with the commands below. The second run checks mapping
(a) for zero conflicts, which it must fail.

.. code-block:: sh

   make mapping
   python3 model/mapping_study.py --check a

3. Results
----------

The enumeration gives the figures below (569,072 beat classes, 17 s).

====================================  ========  =============  =========  =========
Mapping                               With      Most accesses  Most       Most
                                      conflict  on one RAM     words a    words a
                                                               cycle      piece
====================================  ========  =============  =========  =========
Mapping (a), line i in bank i + slot  346,704   3              12         6
Mapping (b), word n in RAM n mod 16   0         1              12         6
====================================  ========  =============  =========  =========

Mapping (a) needs two rows from one RAM in 339,638 classes and three rows in
7,066. The first class with three is beat 0 of a 66-byte fragment at offset
63, a 2-byte fragment at offset 63 and a 1-byte fragment at offset 0: the
long piece runs through RAMs 3 to 8, and the next two fragments start in
the bank of its second line. The most words in one read cycle is 12, for
example beat 0 of three 2-byte fragments and one 66-byte fragment, all at
offset 15. No class needs 13 words.

The named cases below include the offsets of the design review.

============================================  =====  ==========  ===========  ===========
Case                                          Beats  Most words  (a) most on  (b) most on
                                                                 one RAM      one RAM
============================================  =====  ==========  ===========  ===========
Design review R1, 16 B at 56, 120, 184, 248   1      8           1            1
Design review R1, 16 B at 192, 128, 64, 0     1      4           1            1
Design review R1, 16 B at 64, 0, 192, 128     1      4           1            1
Design review R1, four 16 B at 56             1      8           1            1
Design review R2, 77 B at 60                  2      6           1            1
Design review R4, 200 B at 0 and 53 to 63     36     6           1            1
76-byte beat 0, 66 B at 15 then 10 B at 0     1      7           2            1
76-byte beat 0, four 19 B at 15               1      12          1            1
Beat 1, 58 B tail then three 2 B at 15        2      11          2            1
============================================  =====  ==========  ===========  ===========

The check of mapping (a) fails as it must:

.. code-block:: text

   FAIL mapping (a): 346704 enumerated beats put two words on one RAM, first beat 0, pieces 63+66, 63+2, 0+1
   FAIL mapping (a): named case '76-byte beat 0, 66 B at 15 then 10 B at 0' puts two words on one RAM
   FAIL mapping (a): named case 'Beat 1, 58 B tail then three 2 B at 15' puts two words on one RAM

4. Conclusion
-------------

Mapping (a) already clears the offsets of design review R1, because each
RAM has its own address, but it fails whenever a piece longer than its first
line meets the next fragment's bank in the same beat, which a 76-byte beat 0
reaches with only two fragments. Mapping (b) never needs two words from one
RAM: the words of a read cycle are one run of consecutive word numbers, at
most 12 long, so they also fit the 16-word read window that starts at the
first word of the cycle. No column rotation is needed. A piece never needs
more than 6 words and a read cycle never more than 12.

5. Not covered
--------------

The study counts RAM accesses only. It does not model the writer's
accesses, which take a RAM from a read only when the write buffer is full,
beats that draw on more than four fragments, the rotate amounts of the
lanes, or the wrap of the 128-word ring of a queue, which moves no RAM
index because 128 is a multiple of 16.
