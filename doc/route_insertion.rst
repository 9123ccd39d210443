Route insertion
===============

The route table is changed only by the insertion unit, which takes INSERT and DELETE commands from the AXI4-Lite slave and runs them one at a time, in the order they were written. Lookups keep running while it works. This page gives the rules that the insertion RTL implements so that a lookup never misses a key that is present, and the two Murphi models that check them.

The table is a four-way cuckoo hash on the 64-bit prefix. Way w holds banks ``u_route_w{w}_b{0..3}`` of 256 words each, and a key has exactly one candidate slot in every way. A 16-entry stash in flops holds keys that found no slot. A lookup reads its four candidates in one cycle (the SRAM stage) and chooses its result two cycles later, in the compare stage. Its stash match is formed in the read stage between them, against the stash as the compare cycle will hold it.

Command flow
------------

Every command starts the same way. You read the key's four candidate slots and compare the stash, then act on what you found.

.. list-table::
   :header-rows: 1

   * - Command
     - Key found
     - Action
     - Result
   * - INSERT key, route
     - in a candidate slot or the stash
     - rewrite that entry with the new route, in place
     - done
   * - INSERT key, route
     - nowhere, a candidate slot is free
     - write the key into a free candidate slot
     - done
   * - INSERT key, route
     - nowhere, all four candidates full
     - search for a displacement path, then execute it
     - done
   * - INSERT key, route
     - nowhere, no path found, stash has room
     - write the key into a free stash entry
     - done
   * - INSERT key, route
     - nowhere, no path found, stash full
     - nothing is written
     - error, stash full
   * - DELETE key
     - in a candidate slot or the stash
     - clear that entry
     - done
   * - DELETE key
     - nowhere
     - nothing is written
     - key absent

Because a present key is always found first and rewritten where it is, a key is never held twice. The only exception is the move described below, during which the moved entry sits in its old and its new slot with the same route.

Displacement path
~~~~~~~~~~~~~~~~~

The path is found by reads before anything is written. Start at one of the new key's candidates. Read the other three candidates of the entry held there. If one is free, the path ends there. Otherwise continue from one of them, never returning to a slot already on the path, until the path has ``MAX_KICKS`` (8) moves. Which candidate you continue from is your choice, and the models accept any choice. If no path is found the key goes to the stash.

Execute the path from its free end back to the new key. Each write copies the entry from the slot before it on the path into the slot after it, so every moved entry is written to its new slot before its old slot is overwritten. The last write puts the new key into its candidate. No write is needed to erase an old copy, because the next write on the path overwrites it.

An entry is never moved between the table and the stash. A stash entry stays there until it is deleted.

Slot borrowing
~~~~~~~~~~~~~~

The issue stage grants banks to lookups first. The insertion is a ninth candidate for the two lookup slots, so it gets its access (one bank read, a candidate probe or one bank write) in any cycle where a slot is left free and it does not collide with an issued lookup. Its request is registered, so it is not a candidate in the two cycles after a grant. In one cycle of every 16 the insertion has priority, and a colliding lookup waits one cycle. An insertion access therefore waits at most 15 cycles, and a lookup at most one cycle for the insertion.

Ordering against lookups in flight
----------------------------------

A bank write by the insertion lands in the cycle it is issued, exactly like a lookup's read. A stash write also lands in the cycle the insertion issues it. Issue the writes of one command in path order, one per cycle or with gaps. No further bypass or stall is needed. You may write a slot that a lookup in flight has read but not yet compared.

This is safe for three reasons:

* A lookup reads all four of its candidates in one cycle, and the read data are held in its pipeline registers. A write after that cycle cannot change them.
* Every write that matters to a lookup is to one of its own candidate banks, so the write and the read cannot share a cycle. In every cycle boundary a moved entry is in its old slot, its new slot or both.
* The only state that the compare stage reads live is the LID and port of the stash entries. Its stash match is formed one cycle earlier, in the read stage, from the registered prefix against the stash with that cycle's stash write applied, which is the stash that the compare cycle holds. This early match with its write bypass gives the same result as the models' compare of the stash in the compare cycle. No entry moves between the table and the stash.

All four reads of one lookup must issue in the same cycle. A lookup that is short of a bank waits whole, and never reads some ways now and the rest later. If a later change makes entries move out of the stash into the table, the table write must land at least two cycles before the stash entry is cleared, and the models must be run again.

What a lookup returns
---------------------

A command commits with its last write (the in-place rewrite, the clear, the write of the new key or the stash write). A DELETE of an absent key and a full-stash error write nothing. A lookup that reads its banks in cycle t and compares in cycle t+2 returns one of the following:

* the route that its key held at the end of cycle t-1,
* a route committed in cycle t or t+1 (a stash write, or a write to one of its banks in cycle t+1),
* a miss, only if its key was absent at the end of cycle t-1 or was deleted in cycle t or t+1.

A lookup that reads its banks after an INSERT has committed, and compares before a DELETE of that key commits, always hits. While an update of its key is in flight you get the old route or the new one, never a miss and never a third route.

If a lookup hits in both the table and the stash, it takes the stash entry. The models found no sequence that produces two hits with different routes, because a key in the table is only reinserted into the stash after a DELETE and a new candidate probe, which takes longer than the two cycles between read and compare.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup and insertion access on one bank in one cycle
     - The lookup goes first, except in the reserved cycle. The other waits one cycle.
   * - Lookup of a key that is being moved
     - Hit with the key's route, whether it reads before, during or after the move.
   * - Lookup of a key whose route is being rewritten
     - Old route if it reads before the write, otherwise the new route.
   * - INSERT of a key already present
     - Route rewritten in place, result done, no second copy.
   * - DELETE of an absent key
     - Nothing written, result key absent.
   * - INSERT with no path and a full stash
     - Nothing written, result stash full. The table is unchanged.
   * - Two commands written back to back
     - Run and answered in the order they were written.

Models
------

Both models are in ``model/murphi`` and are run by ``make model`` through ``model/murphi/run.sh``, which generates each with rumur, compiles it into ``build/model`` and fails if either finds an error or runs past five minutes. Each model checks:

* the table and stash hold a key exactly when it is committed, and every copy holds the committed route,
* a key has two copies only while the insertion moves it,
* every entry sits in one of its own candidate slots,
* every lookup result is one allowed above (its allowed routes and the miss are widened by every commit between its bank read and its compare),
* commands commit and are answered in order (message model),
* the insertion always gets back to idle (a liveness property), and in the pipeline model the waits for a bank are bounded.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time (4 threads)
   * - ``route_messages.m``
     - 2 ways of 2 slots, 1 stash entry, 4 keys, 2 routes, MAX_KICKS 2, one lookup agent
     - 15,829,516
     - 248 s
   * - ``route_pipeline.m``
     - 2 ways of 2 slots (one bank each), 1 stash entry, 4 keys, 2 routes, MAX_KICKS 1, one reserved cycle in 4
     - 7,985,667
     - 264 s

The message model has the host, the insertion unit, the table and one lookup agent as separate agents exchanging requests and replies. A reply that an agent does not expect in its state is an error. The table serves requests in any interleaving, so the gap between a lookup's bank read and its stash compare is unbounded there. The search follows the chain of candidates, tries way 0 first and then way 1, and gives a key to the stash when both fail. A new key may take either free candidate.

The pipeline model steps the issue, SRAM and read registers of the lookup pipeline, the bank and stash contents, the reserve counter and the insertion unit cycle by cycle. Insertion reads return their data two cycles after issue. The compare stage checks the stash as it stands in its cycle. It has no stall or bypass besides the reserved cycle. The RTL's early stash match with the bypass of the read cycle's stash write reads the same stash, so the model leaves that bypass out.

Both run times were taken on a loaded machine and are close to the five-minute limit, so a model that grows must give up something else. Both models leave things out to stay under that limit. Only key 1 is looked up, and the other keys differ from it only in their hash. There is one lookup per cycle, so the second lookup slot and the sharing of reads between equal prefixes are not modelled (sharing changes no read time). The response stage, parity, reset and the AXI4-Lite handshake are left out, and so are the hash functions: candidates come from a fixed table. A full stash error is reached in the pipeline model but not in the message model at its size. Paths longer than two moves are not checked, because every move repeats the same copy step.

Counterexamples
~~~~~~~~~~~~~~~

Each model was run once with the execution order reversed, so that the new key overwrote the displaced entry before that entry was copied. Both failed, and neither broken version is kept. The testbench reproduces these cases at the ports. Each uses prefixes chosen to share candidates, and checks every lookup result against the rules above.

1. Erase before copy, message model (536,885 states, 4 s). INSERT key 1 takes its way 0 slot, INSERT key 3 takes its way 1 slot, which is also key 1's other candidate. INSERT key 2, which shares both candidates with key 1, finds them full and builds the path key 1 to way 1, key 3 to its free way 0 slot. Its first write puts key 2 over key 1, which is then held nowhere, and the check that a committed key is held fails. A lookup of key 1 in the next step would miss. At the ports: choose prefixes A and B with equal candidates and C sharing one of them, INSERT A, INSERT C so that it lands in A's other candidate, INSERT B, and look up A and C in every cycle of the last command. Every lookup must hit.
2. Erase before copy, pipeline model (602,877 states, 7 s). The same case with one move, with a lookup of the displaced key issued in the cycle after the first write. At the ports: as case 1 with a path of one move, lookups back to back on the displaced prefix.
3. Stash write between bank read and compare. In an early version of the pipeline model the check did not count a stash write in the cycle after the bank read, and it reported a lookup that hit a key inserted into the stash in that cycle. The hit is correct and the rule above allows it. At the ports: fill a prefix's candidates and the paths out of them, then INSERT the prefix (it goes to the stash) while lookups of it run every cycle. The lookups miss, then hit with the new route, and never miss again.
4. Update in flight. INSERT a prefix, then INSERT it again with another route while lookups of it run every cycle. Each lookup returns the old route until the rewrite and the new one after it, never a miss.
5. Delete of an absent key and full stash. DELETE a prefix never inserted (result key absent, lookups miss). INSERT 21 prefixes that share all four candidates. Four fill the table, 16 fill the stash and the 21st gets stash full, after which every earlier prefix still hits.
