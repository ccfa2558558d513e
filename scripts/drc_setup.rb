# ------------------------------------------------------------------------------
# drc_setup.rb    Thread cap and tiling for the kit's DRC deck
# ------------------------------------------------------------------------------

# Loaded ahead of the deck, whose own text is left as the kit has it. The deck
# asks for eight threads and for deep mode after a 1 mm tile.

module DRC
  class DRCEngine
    alias_method :threads_as_set, :threads
    alias_method :deep_as_set, :deep
    alias_method :tiles_as_set, :tiles
    alias_method :tile_borders_as_set, :tile_borders

    def threads(count = nil)
      limit = ($max_threads || 4).to_i
      count ? threads_as_set([count, limit].min) : threads_as_set
    end

    # Tiled flat mode when a tile size is given. The border must cover the
    # widest reach of the deck, 30 um in ACTIVE.LUP.1, or that rule marks
    # devices whose tap lies in the next tile.
    def deep
      $tile_size ? nil : deep_as_set
    end

    def tiles(*size)
      $tile_size ? tiles_as_set($tile_size.to_f) : tiles_as_set(*size)
    end

    def tile_borders(*border)
      $tile_size ? tile_borders_as_set(($tile_border || 31).to_f) : tile_borders_as_set(*border)
    end

    # In tiled mode an operation reads its own reach around each tile on top
    # of the border. For the deck's reaches of 1 mm (GATE.AUX.2, ACTIVE.AUX.3)
    # every tile would read the whole die, and the run stalled there for more
    # than 20 minutes; such an operation runs flat over the die once, as
    # without tiles, and the tiles are set again after it.
    def untiled
      return yield unless $tile_size
      flat
      begin
        yield
      ensure
        tiles_as_set($tile_size.to_f)
        tile_borders_as_set(($tile_border || 31).to_f)
      end
    end
  end

  # Reaches from 100 um up run without tiles
  UNTILED_REACH = 100.0

  def self.wide_reach?(args)
    args.any? { |arg| arg.is_a?(Numeric) && arg >= UNTILED_REACH }
  end

  # With skip_latchup set, the latch-up rule ACTIVE.LUP.1 is left out: its
  # growth of the devices by 30 um gives an empty layer and the rule writes
  # no category. make drc-latchup checks the tap distance in its place. No
  # other sizing of the deck reaches 30 um.
  class DRCLayer
    alias_method :sized_as_set, :sized
    alias_method :output_as_set, :output

    alias_method :notch_as_set, :notch

    def sized(*args)
      if $skip_latchup && args.size == 1 && args[0].is_a?(Numeric) && args[0] >= 30.0
        return DRCLayer::new(@engine, RBA::Region::new)
      end
      DRC.wide_reach?(args) ? @engine.untiled { sized_as_set(*args) } : sized_as_set(*args)
    end

    def notch(*args)
      DRC.wide_reach?(args) ? @engine.untiled { notch_as_set(*args) } : notch_as_set(*args)
    end

    def output(*args)
      return nil if $skip_latchup && args[0] == "ACTIVE.LUP.1"
      output_as_set(*args)
    end
  end
end
